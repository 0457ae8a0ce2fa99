# Hold, signal slew and register clock-pin slew of a routed database at one corner (SS, TT or FF) in one mode
#
# A session takes one corner and one mode, since a second SDC read over the first redefines the clocks and drops
# the port delays that name them. In shift mode scan_en is left free, as in the flow's hold repair, so that the
# registers behind clock gates are timed on both their D and SI paths. Prints one CHECK line and exits 1 on a
# hold miss, a slew over the Liberty limit, or register clock-pin slew over 60 ps at TT.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    error "CORNER $corner and MODE $mode: expected SS, TT or FF, and func or shift"
}
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_2*] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
read_spef $::env(SPEF)

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
# In the SDC's unit (ps)
set slew_slack [sta::max_slew_check_slack]
set slew_limit [sta::max_slew_check_limit]
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}

puts [format "CHECK %s %s hold_ps %.2f slew_worst_ps %.1f slew_limit_ps %.1f slew_violations %d cap_violations %d\
              clock_pin_slew_ps %.1f" $corner $mode $hold [expr {$slew_limit - $slew_slack}] $slew_limit \
              $slew_violations $capacitance_violations $clock_slew]
set failed 0
if {$hold < 0} {
    puts "MISS: hold $hold ps at $corner in $mode mode"
    set failed 1
}
if {$slew_violations > 0 || $capacitance_violations > 0} {
    report_check_types -max_slew -max_capacitance -violators
    puts "MISS: $slew_violations slew and $capacitance_violations capacitance violations at $corner in $mode mode"
    set failed 1
}
if {$corner eq "TT" && $clock_slew > 60.0} {
    puts "MISS: register clock-pin slew $clock_slew ps at TT, limit 60 ps"
    set failed 1
}
if {$hold < 5.0} {
    report_checks -path_delay min -group_path_count 3 -format end
}
exit $failed
