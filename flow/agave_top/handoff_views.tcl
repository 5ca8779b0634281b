# ==============================================================================
# handoff_views.tcl  read back the hand-off abstract and timing views
# ==============================================================================

source flow/lib/kit.tcl
source flow/agave_top/setup.tcl

set handoff $::env(HANDOFF)
set lef     [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff/agave_top.lef"}]
set corners {SS TT FF}

set passed 0
set failed 0

proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    puts "views: $::passed passed, $::failed failed"
    exit [expr {$::failed || !$::passed ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
read_lef $kit_tech_lef
if {[catch {read_lef $lef} message]} {
    judge lef/read 0 "read_lef $lef: $message"
    finish
}

set master [[ord::get_db] findMaster agave_top]
if {$master eq "NULL"} {
    judge lef/macro 0 "$lef defines no macro agave_top"
    finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
judge lef/macro [expr {[$master getType] eq "BLOCK" && $width > 0 && abs($width - 2 * $height) < 0.01}] \
    [format "class %s, %.3f x %.3f um" [$master getType] $width $height]

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] ([$mterm getSigType])"
    }
    lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]
judge lef/supplies [expr {[llength $supplies] == 2}] "[llength $supplies] supply pins: $supplies"
judge lef/pins [expr {[llength $lef_pins] > [llength $supplies]}] \
    "[expr {[llength $lef_pins] - [llength $supplies]}] signal pins"

# The keep-out at the middle of the north edge carries no obstruction.
lassign $keepout_size keepout_width keepout_height
set west  [expr {round(($width - $keepout_width) / 2 * $dbu)}]
set east  [expr {round(($width + $keepout_width) / 2 * $dbu)}]
set south [expr {round(($height - $keepout_height) * $dbu)}]
set north [expr {round($height * $dbu)}]
set blocked {}
foreach box [$master getObstructions] {
    if {[$box xMin] < $east && $west < [$box xMax] && [$box yMin] < $north && $south < [$box yMax]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set blocked [lsort -unique $blocked]
judge lef/keepout [expr {![llength $blocked]}] \
    "[llength $blocked] layers obstructed in the $keepout_width x $keepout_height um keep-out $blocked"

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# Bus ports are listed beside their bits, so only bits, scalar ports and
# supply pins are compared with the abstract.
proc liberty_pins {library} {
    set names [lmap pin [get_lib_pins -quiet $library/agave_top/*] {get_name $pin}]
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} { dict set buses $bus 1 }
    }
    return [lsort [lmap name $names {expr {[dict exists $buses $name] ? [continue] : $name}}]]
}

foreach corner $corners {
    set file $handoff/agave_top_$corner.lib
    if {[catch {read_liberty $file} message]} {
        judge liberty/$corner 0 "read_liberty $file: $message"
        continue
    }
    set cell [get_lib_cells -quiet agave_top_$corner/agave_top]
    if {![llength $cell]} {
        judge liberty/$corner 0 "$file holds no cell agave_top in library agave_top_$corner"
        continue
    }
    set pins [liberty_pins agave_top_$corner]
    set missing [lmap name $lef_pins {expr {$name in $pins ? [continue] : $name}}]
    set extra [lmap name $pins {expr {$name in $lef_pins ? [continue] : $name}}]
    judge liberty/$corner [expr {![llength $missing] && ![llength $extra]}] \
        "[llength $pins] pins, [llength $missing] only in the LEF [lrange $missing 0 4], [llength $extra] only in the Liberty [lrange $extra 0 4]"
}

finish
