# Hold ECO by threshold-voltage swaps on the clock paths of the routed design
#
# The hold ECO routes every signal wire again, and the new wires move fast-corner hold by a few picoseconds, so a
# path repaired to its margin can come out short. This stage reads the ECO variant's final database with its
# extracted parasitics and mends such paths without moving a wire: for each endpoint below the margin at either
# corner in either mode, it swaps the cells of the capture clock path from LVT to SLVT (earlier capture) and those
# of the launch clock path from SLVT to LVT (later launch), below the point where the two paths part. The LVT and
# SLVT versions of a cell differ only in their implant layers, so pins, obstructions and wires stay as routed.
# A swap is kept only if the worst hold slack of the design, over both modes and both corners, rises and setup
# stays met; swaps stop when the worst hold slack reaches the margin or the candidates run out. It writes
# 6_1_fill.odb of the eco_vt variant, whose final report and GDS the stock steps then make.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_1_fill.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/../eco/6_final.spef
}
source flow/shift_hold.tcl

# Margin in ps (the SDC's unit), and the modes with their SDCs
set vt_margin 2.0
set vt_modes [list func $::env(FLOW_SDC) shift constraints/shift.sdc]

proc vt_read_mode {mode sdc} {
    read_mode_sdc $sdc
    if {$mode eq "shift"} {
        # As in the hold repair: with scan_en held at 1, OpenSTA passes no edge through a clock gate
        unset_case_analysis [get_ports scan_en]
    }
}

# Worst hold slack in ps over both modes and every corner, worst functional setup slack, and the hold endpoints
# below the margin
proc vt_measure {} {
    global vt_modes vt_margin
    set hold 1e9
    set setup 1e9
    set ends {}
    foreach {mode sdc} $vt_modes {
        vt_read_mode $mode $sdc
        set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
        if {$mode eq "func"} {
            # Setup in the functional mode only: with scan_en free, shift mode times functional paths at the
            # shift clock's edges, which says nothing of either mode
            set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        }
        foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20 \
                              -endpoint_path_count 1 -slack_max $vt_margin] {
            set end_pin [get_full_name [get_property $path_end endpoint]]
            set start_pin [get_full_name [get_property $path_end startpoint]]
            dict set ends $end_pin $start_pin
        }
    }
    return [list $hold $setup $ends]
}

# The clock path of a register pin as a list of cells, from the register up to the clock port
proc vt_clock_path {pin_name} {
    # A port has no clock path here
    if {[catch {get_cells -of_objects [get_pins $pin_name]} cell] || $cell eq ""} {
        return {}
    }
    set clock_pin [lsearch -inline -all -regexp [lmap p [get_pins -of_objects $cell] {get_full_name $p}] {/(CLK|clk)$}]
    if {[llength $clock_pin] != 1} {
        return {}
    }
    set path {}
    set pin [get_pins [lindex $clock_pin 0]]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set driver_cell [get_cells -of_objects $driver]
        set ref [get_property $driver_cell ref_name]
        if {[regexp {^(BUF|INV|ICG)} $ref]} {
            lappend path [get_full_name $driver_cell]
            set inputs [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]
            set next [lsearch -inline -all -regexp [lmap p $inputs {get_full_name $p}] {/(A|CLK)$}]
            if {[llength $next] != 1} {
                break
            }
            set pin [get_pins [lindex $next 0]]
        } else {
            break
        }
    }
    return $path
}

# The other threshold voltage of the same cell, or "" if the swap does not go the wanted way
proc vt_twin {cell from to} {
    set ref [get_property [get_cells $cell] ref_name]
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" $ref -> base]} {
        return ""
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_${to}]
    if {[llength $twin] == 0} {
        return ""
    }
    return [lindex $twin 0]
}

lassign [vt_measure] hold setup ends
puts [format "ECO Vt: before, worst hold %.2f ps, worst setup %.2f ps, %d endpoints below %.1f ps" \
          $hold $setup [dict size $ends] $vt_margin]
set tried [dict create]
set swapped 0
set progress 1
while {$hold < $vt_margin && $progress} {
    set progress 0
    dict for {end_pin start_pin} $ends {
        set capture [vt_clock_path $end_pin]
        set launch [vt_clock_path $start_pin]
        set candidates {}
        foreach cell $capture {
            if {$cell ni $launch} {
                lappend candidates $cell L SL
            }
        }
        foreach cell $launch {
            if {$cell ni $capture} {
                lappend candidates $cell SL L
            }
        }
        puts "ECO Vt: $end_pin from $start_pin, [expr {[llength $candidates] / 3}] clock cells below the common point"
        foreach {cell from to} $candidates {
            if {[dict exists $tried $cell]} {
                continue
            }
            dict set tried $cell 1
            set twin [vt_twin $cell $from $to]
            if {$twin eq ""} {
                continue
            }
            set old_ref [get_property [get_cells $cell] ref_name]
            replace_cell [get_cells $cell] $twin
            lassign [vt_measure] new_hold new_setup new_ends
            set twin_name [get_name $twin]
            if {$new_hold > $hold + 0.01 && $new_setup >= 0} {
                puts [format "ECO Vt: %s %s -> %s kept, worst hold %.2f -> %.2f ps, worst setup %.2f ps" \
                          $cell $old_ref $twin_name $hold $new_hold $new_setup]
                set hold $new_hold
                set setup $new_setup
                set ends $new_ends
                incr swapped
                set progress 1
                break
            }
            puts [format "ECO Vt: %s %s -> %s undone, worst hold %.2f ps, worst setup %.2f ps" \
                      $cell $old_ref $twin_name $new_hold $new_setup]
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$old_ref] 0]
        }
        if {$progress || $hold >= $vt_margin} {
            break
        }
    }
}
lassign [vt_measure] hold setup ends
puts [format "ECO Vt: after, %d cells swapped, worst hold %.2f ps, worst setup %.2f ps, %d endpoints below %.1f ps" \
          $swapped $hold $setup [dict size $ends] $vt_margin]
dict for {end_pin start_pin} $ends {
    puts "ECO Vt: left below the margin: $end_pin from $start_pin"
}
vt_read_mode func $::env(FLOW_SDC)
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
