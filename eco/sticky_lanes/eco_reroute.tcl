# Route again, in a scratch session, the nets that eco_rule_check.tcl lists at violations other than corner spacing
#
# The session reads the patched layout (6_1_fill.def), takes the wires off the nets in eco_repair_release.txt,
# holds every other signal net as special wires as eco_route.tcl does, and routes the listed nets again from a
# global route of their own.
#
# Writes 6_1_repaired.def and eco_repaired_nets.txt, whose wires eco_wires.py and eco_repair_finish.tcl carry into
# the patched database.

foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_1_fill.def
set block [ord::get_db_block]

proc read_names {path} {
    set names {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $in
    return $names
}

set route [dict create]
foreach name [read_names $::env(RESULTS_DIR)/eco_repair_release.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the spliced DEF"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set route [$net getName] 1
}

# Every other signal net held: its wire as special shapes, vias at their origins
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $route [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "net [$net getName] has no wire in the spliced DEF"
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
                odb::dbSBox_create $swire $via {*}[odb::dbShape_getViaXY $shape] NONE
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
puts "ECO repair: [dict size $route] nets routed again, $held held with $shapes shapes"

# Global route of the listed nets, with the flow's layer adjustments, then the detailed route
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_repair_drc.rpt -verbose 1 -droute_end_iter 12
write_def $::env(RESULTS_DIR)/6_1_repaired.def
set out [open $::env(RESULTS_DIR)/eco_repaired_nets.txt w]
foreach name [lsort [dict keys $route]] {
    puts $out $name
}
close $out
