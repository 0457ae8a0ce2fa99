# Detailed route of the ECO's nets, every other wire kept as routed
#
# The wires of the nets that eco_patch.tcl touched are taken out, and so are those of nets released after the
# router stopped on one of their pins without an access point (DRT-1231) in an earlier try; the router then
# works from the guides of the incremental global route and keeps every other wire. Writes 6_1_fill.odb with
# fillers back in place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_placed.sdc
set block [ord::get_db_block]

proc read_names {path} {
    set names {}
    if {[file exists $path]} {
        set in [open $path]
        while {[gets $in line] >= 0} {
            if {[string trim $line] ne ""} {
                lappend names [string trim $line]
            }
        }
        close $in
    }
    return $names
}

set nets [dict create]
foreach name [read_names $::env(RESULTS_DIR)/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in the database"
    }
    dict set nets $name $net
}
set touched [dict size $nets]
foreach pin [read_names $::env(RESULTS_DIR)/eco_released_pins.txt] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "released pin $pin is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "ECO route: $pin releases net [$net getName]"
    dict set nets [$net getName] $net
}
set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO route: $touched nets touched, [expr {[dict size $nets] - $touched}] released, $destroyed wires taken out"

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
                    -verbose 1]
detailed_route {*}$route_args

# Long rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
