# Setup cost of one spare gate at SS: each cluster gate type placed beside its net and 16.2 um away from it

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_2*] {
    read_liberty $file
}
set work $::env(WORK)
set distance 16.2

# Signal wire resistance and capacitance per um, as the platform's estimate gives them
set wire_kohm_per_um 0.0323151
set wire_ff_per_um 0.173323
set wire_ff [expr {$distance * $wire_ff_per_um}]
set wire_kohm [expr {$distance * $wire_kohm_per_um}]

# Each gate sits between a BUFx2 that drives its net and one NAND2x1 input that its output drives; the first input
# pin is the one on the path
set gates {NAND2x1 A NOR2x1 A AOI22x1 A1 OAI22x1 A1 AOI21x1 A1 OAI21x1 A1 AO22x1 A1 XNOR2x1 A INVx2 A BUFx4 A BUFx2 A}
set verilog [open $work/spare_cost.v w]
puts $verilog "module spare_cost (input in, output \[[expr {[llength $gates] / 2 - 1}]:0\] out);"
set index 0
foreach {gate pin} $gates {
    # Side inputs at their non-controlling values
    set tied [dict get {NAND2x1 {B 1} NOR2x1 {B 0} AOI22x1 {A2 1 B1 0 B2 0} OAI22x1 {A2 0 B1 1 B2 1}
                        AOI21x1 {A2 1 B 0} OAI21x1 {A2 0 B 1} AO22x1 {A2 1 B1 0 B2 0} XNOR2x1 {B 0}
                        INVx2 {} BUFx4 {} BUFx2 {}} $gate]
    set connections [list ".$pin\(net_in$index\)"]
    foreach {other value} $tied {
        lappend connections ".$other\(1'b$value\)"
    }
    lappend connections ".Y\(net_out$index\)"
    puts $verilog "  wire net_in$index, net_out$index;"
    puts $verilog "  BUFx2_ASAP7_75t_L driver$index (.A(in), .Y(net_in$index));"
    puts $verilog "  ${gate}_ASAP7_75t_L gate$index ([join $connections {, }]);"
    puts $verilog "  NAND2x1_ASAP7_75t_L load$index (.A(net_out$index), .B(1'b1), .Y(out\[$index\]));"
    incr index
}
puts $verilog "endmodule"
close $verilog
read_verilog $work/spare_cost.v
link_design spare_cost
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports in]
set_input_transition 20 [get_ports in]
set_output_delay 0 -clock virtual [get_ports out*]

report_worst_slack -max
set beside {}
set away {}
set index 0
foreach {gate pin} $gates {
    lappend beside [expr {max([get_property [get_pins load$index/A] arrival_max_rise], [get_property [get_pins load$index/A] arrival_max_fall])}]
    incr index
}
set index 0
foreach {gate pin} $gates {
    set_load $wire_ff [get_nets net_in$index]
    set_load $wire_ff [get_nets net_out$index]
    incr index
}
report_worst_slack -max
set index 0
foreach {gate pin} $gates {
    lappend away [expr {max([get_property [get_pins load$index/A] arrival_max_rise], [get_property [get_pins load$index/A] arrival_max_fall])}]
    incr index
}

puts [format "Spare cost at SS, LVT, %.1f um of wire (%.2f fF) on the gate's input and output nets" $distance $wire_ff]
# The loads take the wire's capacitance only. Its resistance adds an Elmore delay on each net, to the far pin.
set load_ff [get_property [get_lib_pins */NAND2x1_ASAP7_75t_L/A] capacitance]
puts [format "%-8s %10s %10s %10s %10s" gate beside_ps away_ps wire_ps cost_ps]
set worst 0
set index 0
foreach {gate pin} $gates {
    set pin_ff [get_property [get_lib_pins */${gate}_ASAP7_75t_L/$pin] capacitance]
    set wire [expr {$wire_kohm * ($wire_ff + $pin_ff + $load_ff)}]
    set cost [expr {[lindex $away $index] - [lindex $beside $index] + $wire}]
    set worst [expr {max($worst, $cost)}]
    puts [format "%-8s %10.1f %10.1f %10.1f %10.1f" $gate [lindex $beside $index] [lindex $away $index] $wire $cost]
    incr index
}
puts [format "spare_cost_ps %.1f" $worst]
