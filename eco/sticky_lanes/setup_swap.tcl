# Setup by threshold-voltage swaps on data paths, before the release's Vt-swap pass for hold
#
# The ECO's new loads and rerouted wires can cost a read path a few picoseconds. For each endpoint below the
# margin in the functional mode, the slowest LVT cell on its data path that has an SLVT twin of the same footprint
# is swapped; a swap stays only if the worst setup slack rises. The two versions of a cell differ only in their
# implant layers, so no wire moves. Each swap is a 1.0 cell swapped, listed in the ECO's record.

proc setup_worst {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Cells of a path's data part, from the launch register's output to the endpoint, with their delays
proc setup_path_cells {path_end} {
    set cells {}
    set points [get_property $path_end points]
    for {set index 1} {$index < [llength $points] - 1} {incr index 2} {
        set input [lindex $points $index]
        set output [lindex $points $index+1]
        set cell [get_cells -of_objects [get_property $output pin]]
        lappend cells [list [get_full_name $cell] [expr {[get_property $output arrival] - [get_property $input arrival]}]]
    }
    return $cells
}

proc setup_swap_pass {margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped {}
    set tried [dict create]
    set worst [setup_worst]
    puts [format "Setup swaps: before, worst setup %.2f ps" $worst]
    while {$worst < $margin} {
        set candidates {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                              -slack_max $margin] {
            foreach item [setup_path_cells $path_end] {
                lassign $item name delay
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [dict exists $tried $name]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"
                    || [[$inst getMaster] isSequential]} {
                    continue
                }
                lappend candidates [list $name $delay $master $twin]
            }
        }
        if {![llength $candidates]} {
            break
        }
        lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] name delay master twin
        dict set tried $name 1
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        set after [setup_worst]
        if {$after > $worst} {
            puts [format "Setup swaps: %s %s -> %s, worst setup %.2f -> %.2f ps" $name $master $twin $worst $after]
            lappend swapped $name
            set worst $after
        } else {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
    }
    puts [format "Setup swaps: %d cells swapped, worst setup %.2f ps" [llength $swapped] $worst]
    return $swapped
}
