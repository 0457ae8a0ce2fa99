# Hold endpoints under the margin at one corner in one mode, for the hold repair by spare buffers
#
# Set up as the corner checks are (eco/sticky_lanes/eco_check.tcl): one corner and one mode a session, scan_en left
# free in shift mode. Writes each endpoint with its slack and its setup slack at this corner to HOLD_LIST.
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

set margin $::env(HOLD_MARGIN_PS)

# Endpoints with their slack from a report in the end format: pin, cell, required and arrival time, slack
proc read_ends {report} {
    set ends [dict create]
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin \
                 required arrival slack]} {
            dict set ends $pin $slack
        }
    }
    close $in
    return $ends
}

# Paths from input ports are left to sign-off: their budgets count from a clock pin that the SDC picks at the mean
# core_clk arrival, and in a session with scan_en held while the SDC is read the gated registers drop out of that
# mean, so the pin is early and these paths read several picoseconds short here (run record Spare cells, release
# 2.1, section Hold and slew after routing).
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end \
    > $::env(HOLD_LIST).all.rpt
report_checks -path_delay min -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
    -format end > $::env(HOLD_LIST).ports.rpt
set all [read_ends $::env(HOLD_LIST).all.rpt]
set from_ports [read_ends $::env(HOLD_LIST).ports.rpt]

set out [open $::env(HOLD_LIST) w]
set count 0
set port_count 0
dict for {pin slack} $all {
    if {[dict exists $from_ports $pin] && [dict get $from_ports $pin] <= $slack} {
        puts [format "HOLD %s %s: %s %.2f ps from an input port, left to sign-off" $corner $mode $pin $slack]
        incr port_count
        continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports $pin]
    }
    puts $out [format "%s %s %s %.2f %.2f" $corner $mode $pin $slack [get_property $object slack_max]]
    incr count
}
close $out
puts "HOLD $corner $mode: $count endpoints under $margin ps, $port_count more from input ports"
