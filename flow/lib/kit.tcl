# ==============================================================================
# kit.tcl  ASAP7 views shared by every stage
# ==============================================================================

# KIT_LIBS can point at another copy of the Liberty, such as the ECO's.
set kit_dir    $::env(FLOW_HOME)/platforms/asap7
set kit_libs   [expr {[info exists ::env(KIT_LIBS)] ? $::env(KIT_LIBS) : "build/kit/lib"}]
set kit_site   asap7sc7p5t

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------
# LVT carries the flops, clock buffers and most logic. SLVT is offered to the
# mapper and the resizer for critical paths. RVT is read only for the kit cells
# that the RTL instantiates by name (clock gates, clock muxes).
set kit_vt_main   LVT
set kit_vt_fast   SLVT
set kit_vt_named  RVT

array set kit_vt_tag {LVT L SLVT SL RVT R}

# Never mapped: the fractional-drive cells, which the platform keeps out for
# pin access, the scan flops and clock gates, which come only by name or from
# the scan step, and the x4 flops, which have no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Liberty and LEF lists
# ------------------------------------------------------------------------------
proc kit_liberty {corner vt {groups {AO INVBUF OA SEQ SIMPLE}}} {
    set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    set files {}
    foreach group $groups {
        lappend files $::kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib
    }
    return $files
}

proc kit_cell_lef {vt} {
    return $::kit_dir/lef/asap7sc7p5t_28_$::kit_vt_tag($vt)_1x_220121a.lef
}

set kit_tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef

set kit_tie_high   {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low    {TIELOx1_ASAP7_75t_L L}
set kit_buffer     BUFx2_ASAP7_75t_L
set kit_tap        TAPCELL_ASAP7_75t_L
