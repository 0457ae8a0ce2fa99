# Trial of the cell-level power lever on a global-route database: repair_timing's power recovery (downsizing and Vt
# swaps, RVT added after LVT and SLVT) on paths with setup slack above the margin, at SS with the global routes'
# parasitics, as the flow judges setup there. The trial's database is written for the own power breakdown and is never
# a flow stage.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_SS_nldm_2*] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(DB)
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# Global route again, with release 2.0's layer adjustments, so that the hold buffers placed after the stage's own
# route have wires too
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.60
set_global_routing_layer_adjustment M4 0.50
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# The kit's don't-use cells, the clock gates, and every cell of the tree and the spare fabric are left as they are
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [regexp {^(clkbuf|clkload|clkbalance|clksplit|delaybuf|clkleaf)} $name]} {
        set_dont_touch [get_cells $name]
        incr held
    }
}
puts "TRIAL held cells $held"

proc count_vt {} {
    set counts [dict create L 0 SL 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc worst_setup {} {
    return [format %.2f [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]]
}
puts "TRIAL before vt [count_vt] worst setup [worst_setup] ps"
report_tns
repair_timing -recover_power $::env(RECOVER_PERCENT) -setup_margin $::env(SETUP_MARGIN_PS) -verbose
puts "TRIAL after vt [count_vt] worst setup [worst_setup] ps"
report_tns
write_db $::env(OUT)
