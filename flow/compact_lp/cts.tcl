# After the tree in release 2.3: each SRAM joins its gated clock again, and its branch, headed by its clock gate, is
# balanced as the release balances an SRAM's leaf buffer (flow/cts.tcl): buffers go ahead of the gate while the
# macro's clock arrives 12 ps or more before the arrival at three quarters of the registers of core_clk. The
# release's step then runs unchanged, with no SRAM clock pin of its own to place.

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

set heads {}
foreach {pin net} $::sram_gated_clocks {
    $pin connect $net
    set gate [[$net getFirstOutput] getInst]
    lappend heads [$gate findITerm CLK] "[[$pin getInst] getName]/clk"
}
global_connect

estimate_parasitics -placement
set times {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        if {[get_name [lindex [get_property $pin clocks] 0]] eq "core_clk"} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
}
set target [lindex [lsort -real $times] [expr {int(0.75 * [llength $times])}]]
# The gate and the macro's pin add about 70 ps at SS, so a gate on a register leaf clocks its macro well after the
# registers. Each gate moves up the tree, to the first net above its leaf whose arrival leaves room for that delay,
# and is then padded with buffers as the release pads a branch.
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[$driver getInst] findITerm A]
}

set moved 0
foreach {head macro_pin} $heads {
    set gate [$head getInst]
    set gate_delay [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - \
                          [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}]
    set wanted [expr {$target - $gate_delay}]
    set net [$head getNet]
    set levels 0
    set arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
    while {$arrival > $wanted && [set input [tree_parent $net]] ne ""} {
        set arrival [get_property [get_pins "[[$input getInst] getName]/A"] arrival_max_rise]
        set net [$input getNet]
        incr levels
    }
    if {$levels > 0} {
        $head disconnect
        $head connect $net
        incr moved
        estimate_parasitics -placement
    }
    puts [format "CTS: %s gate delay %.1f ps, its gate %d levels up the tree on %s, %.1f ps there" \
              $macro_pin $gate_delay $levels [$net getName] $arrival]
}
puts "CTS: $moved SRAM clock gates moved up the tree"

estimate_parasitics -placement
set inserted 0
foreach {head macro_pin} $heads {
    set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
    set early [expr {$target - $arrival}]
    set count 0
    if {$early >= 12.0} {
        lassign [$head getAvgXY] found x y
        set pin [get_pins "[[$head getInst] getName]/CLK"]
        for {set buffer 0} {$buffer < 1 + int(($early - 12.0) / 25.0)} {incr buffer} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clkbalance_sram_$inserted -net_name clkbalance_sram_net_$inserted
            incr inserted
            incr count
        }
    }
    puts [format "CTS: %s at %.1f ps against %.1f ps at three quarters of the registers, %d buffers ahead of its gate" \
              $macro_pin $arrival $target $count]
}
puts "CTS: $inserted balancing buffers ahead of the SRAM clock gates"

source flow/cts.tcl
