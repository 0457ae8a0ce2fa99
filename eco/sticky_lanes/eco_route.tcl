# Detailed route of the ECO's nets alone, every other wire held
#
# A scratch session reads the patched layout from DEF, since a session read from the database crashed in the
# router once nets were made special. Every signal net that the ECO did not touch becomes a special net with its
# routed shapes as special wires, which the router takes as fixed, and the touched nets, with any released after
# a stop with DRT-1231 on one of their neighbours' pins, get a global route of their own and a detailed route.
# Writes 5_eco_routed.def, whose routed nets eco_splice.py puts into the patched DEF.

foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_placed.def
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

# Nets to route: the touched ones and those released by an earlier try
set route [dict create]
foreach name [read_names $::env(RESULTS_DIR)/eco_nets.txt] {
    if {[$block findNet $name] eq "NULL"} {
        error "ECO net $name is not in the patched DEF"
    }
    dict set route $name 1
}
set touched [dict size $route]
foreach pin [read_names $::env(RESULTS_DIR)/eco_released_pins.txt] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "released pin $pin is not in the patched DEF"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "ECO route: $pin releases net [$net getName]"
    dict set route [$net getName] 1
}

# Every other signal net held: its wire as special shapes, vias at their origins
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set shapes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $route [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [odb::dbShape_getViaXY $shape] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
if {[llength $unrouted]} {
    error "nets without wires outside the ECO: [lrange $unrouted 0 9]"
}
puts "ECO route: $touched nets touched, [expr {[dict size $route] - $touched}] released, $held held with $shapes shapes"

# Global route of the ECO's nets, with the flow's layer adjustments, then the detailed route
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
                    -verbose 1 -droute_end_iter 12]
detailed_route {*}$route_args
write_def $::env(RESULTS_DIR)/5_eco_routed.def
