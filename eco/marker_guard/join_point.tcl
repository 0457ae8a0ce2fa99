# Setup slack at SS of the two points where the guard can join each lane's match register, on release 2.1's
# routed database, and the point taken
source scripts/timing_setup.tcl
source eco/marker_guard/join.tcl

proc pin_slack {name} {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "pin $name is not in the netlist"
    }
    return [get_property $pin slack_max]
}

set worst_pop {}
set worst_clear {}
puts [format "%-5s %12s %12s %12s" lane "match D" "pop term" "clear term"]
foreach lane {0 1 2 3} {
    set register [format $guard::match_register $lane]
    set match [pin_slack $register/D]

    # The clear term's net, at its worst load
    set driver [format $guard::clear_term_driver $lane]
    set clear_net [get_nets -of_objects [get_pins $driver/Y]]
    set clear {}
    foreach load [get_pins -of_objects $clear_net -filter "direction==input"] {
        set slack [get_property $load slack_max]
        if {$clear eq "" || $slack < $clear} {
            set clear $slack
        }
    }
    set pop [pin_slack [format $guard::pop_term_pin $lane]]
    puts [format "%-5d %12.1f %12.1f %12.1f" $lane $match $pop $clear]
    if {$worst_pop eq "" || $pop < $worst_pop} {
        set worst_pop $pop
    }
    if {$worst_clear eq "" || $clear < $worst_clear} {
        set worst_clear $clear
    }
}
puts [format "worst pop term %.1f ps, worst clear term %.1f ps" $worst_pop $worst_clear]
if {$worst_pop >= $worst_clear} {
    puts "join point: pop term"
} else {
    puts "join point: clear term"
}
