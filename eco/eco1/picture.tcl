# ==============================================================================
# picture.tcl  ECO 1: layout picture of the patch in the routed lane
# ==============================================================================
# The area within 3 um of the cells that the plan adds (named eco1_*), from
# the ECO's final lane database, power and ground hidden. Run in the ECO's
# tree. The buffers that sizing added carry the resizer's names and are not
# used for the area.

source flow/lib/kit.tcl
source flow/agave_lane/setup.tcl

read_db build/agave_lane/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set count 0
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {!$count} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr count
}
if {!$count} {
    error "no eco1_ cell in build/agave_lane/final.odb"
}
puts "new cells $count in [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] um"

# 3 um around the new cells
set margin [expr {3 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
              [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -area $area -width 800 {*}$hidden $::env(PICTURE)
