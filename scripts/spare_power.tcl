# Clock power of the spare flops at SS, in the functional mode (an estimate from Liberty and the SDC's clocks)

source [file dirname [info script]]/timing_setup.tcl

set flops [get_cells -filter "ref_name =~ SDFH*" spare_*]
if {[llength $flops] == 0} {
    puts "MISS: no spare flop"
    exit 1
}

# D is tied and QN shifts only in scan, so the flops' internal power is their clock pins'
foreach flop $flops {
    set name [get_full_name $flop]
    set_power_activity -pins [get_pins [list $name/D $name/QN $name/SI]] -activity 0
}
sta::redirect_string_begin
report_power -instances $flops -digits 6
set table [sta::redirect_string_end]
set internal 0.0
set leakage 0.0
set rows 0
foreach line [split $table \n] {
    if {[regexp {^\s*([-+.0-9e]+)\s+([-+.0-9e]+)\s+([-+.0-9e]+)\s+([-+.0-9e]+)\s+spare_} $line -> in sw leak total]} {
        set internal [expr {$internal + $in}]
        set leakage [expr {$leakage + $leak}]
        incr rows
    }
}
if {$rows != [llength $flops]} {
    puts "MISS: report_power gave $rows rows for [llength $flops] spare flops"
    exit 1
}

# The clock pins' load on their leaf nets, switched twice a period at the SS supply
set voltage 0.63
set pin_ff 0.0
foreach flop $flops {
    set pin_ff [expr {$pin_ff + [get_property [lindex [get_lib_pins */[get_property $flop ref_name]/CLK] 0] capacitance]}]
}
set period [get_property [get_clocks core_clk] period]
set switching [expr {$pin_ff * 1e-15 * $voltage * $voltage / ($period * 1e-12)}]

puts [format "spare_flops %d" [llength $flops]]
puts [format "spare_flop_internal_uw %.1f" [expr {$internal * 1e6}]]
puts [format "spare_flop_leakage_uw %.2f" [expr {$leakage * 1e6}]]
puts [format "spare_clock_pin_ff %.1f" $pin_ff]
puts [format "spare_clock_pin_switching_uw %.1f (at %.2f V and the core_clk period, %.1f ps)" \
          [expr {$switching * 1e6}] $voltage $period]
puts [format "spare_clock_power_uw %.1f" [expr {($internal + $leakage + $switching) * 1e6}]]
