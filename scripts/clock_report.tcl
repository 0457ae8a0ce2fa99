# Insertion delay and skew of core_clk and the lane clocks at their registers

source [file dirname [info script]]/timing_setup.tcl

set insertion_limit 350.0
set skew_limit 80.0
set failures 0

# Late arrival of the rising edge at each register's clock pin, SRAMs included, with the SDC's derates
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend latencies [get_property $pin arrival_max_rise]
    }
    if {[llength $latencies] == 0} {
        puts "MISS: $clock reaches no register"
        incr failures
        continue
    }
    set insertion [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
    puts "${clock}_registers [llength $latencies]"
    puts [format "%s_insertion_ps %.1f" $clock $insertion]
    puts [format "%s_skew_ps %.1f" $clock $skew]
    if {$insertion > $insertion_limit} {
        puts [format "MISS: %s insertion %.1f ps, limit %.0f" $clock $insertion $insertion_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "MISS: %s skew %.1f ps, limit %.0f" $clock $skew $skew_limit]
        incr failures
    }
}

puts "clock_misses $failures"
exit [expr {$failures > 0}]
