# After the tree: SRAM clocks on the register tree, the SDC read again against the built tree, timing repair

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Each SRAM clock pin joins the leaf net of its own clock whose buffer is nearest
foreach {pin root} $::sram_clocks {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set drives_flops 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                set drives_flops 1
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                # Dummy loads of the tree builder drive nothing
                set output [[[$load getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
        if {$drives_flops && [$net getFirstOutput] ne "NULL"} {
            lappend leaves $net
        }
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $root
    }
    $pin connect $best
    puts "CTS: [[$pin getInst] getName] clock on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}
estimate_parasitics -placement

# Port delays now count from the mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
report_clock_skew


repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
