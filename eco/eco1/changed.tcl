# ==============================================================================
# changed.tcl  RTL signals that differ between release and ECO
# ==============================================================================

yosys -import

# Release and patched RTL, elaborated alike
proc elaborate {root name} {
    foreach lib [glob $::env(KIT_LIBS)/*_RVT_SS_*.lib] {
        read_liberty -lib -overwrite $lib
    }
    set files [lsort [glob $root/rtl/common/*.sv $root/rtl/lane/*.sv]]
    read_slang --top $::env(TOP) -D SYNTHESIS --ignore-assertions {*}$files
    hierarchy -top $::env(TOP)
    yosys proc
    flatten
    memory -nowiden
    memory_map
    opt_clean
    yosys rename $::env(TOP) $name
    design -stash $name
}

elaborate $::env(RELEASE_ROOT) gold
elaborate $::env(ECO_ROOT) gate

# Patched design, for the register search
design -load gate
write_json $::env(OUTPUT_DIR)/gate.json
design -reset

# Equivalence by matched names
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
tee -o $::env(OUTPUT_DIR)/equiv_status.txt equiv_status
