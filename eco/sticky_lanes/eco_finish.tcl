# The patched database with the ECO's routed wires: fillers back, supplies joined, written as 6_1_fill.odb
source eco/sticky_lanes/wire_io.tcl
read_db $::env(RESULTS_DIR)/5_eco_placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
puts "ECO finish: [read_wires $block $::env(RESULTS_DIR)/eco_wires.txt] routed nets given their wires"

# The release's fillers back in place, but for those that a cell now covers, which only a new cell can, and the
# gaps that those leave filled anew
set new_boxes [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getHeight] == $row_height} {
        set box [$inst getBBox]
        dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped {}
set in [open $::env(RESULTS_DIR)/eco_fillers.txt]
while {[gets $in line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set overlaps 0
    if {[dict exists $new_boxes $y]} {
        set x_max [expr {$x + [$master getWidth]}]
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set overlaps 1
                break
            }
        }
    }
    if {$overlaps} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $in
puts "ECO finish: $restored fillers restored, [llength $dropped] removed under new cells"
set out [open $::env(RESULTS_DIR)/eco_fillers_removed.txt w]
foreach name $dropped {
    puts $out $name
}
close $out
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
    error "the spliced layout has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
