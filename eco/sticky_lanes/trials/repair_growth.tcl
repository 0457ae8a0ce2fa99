# Trial 3b of the ECO's route repair (run record ECO sticky_lanes, section Repair of the route); not in the flow. Run
# by repair_release.sh with REPAIR_SCRIPT=repair_growth.tcl: one pass routed 187 nets, the router ended with 30
# violations, and the checker then found 185 involving the ECO, against 156 before.
#
# Repair route of the nets at the rule violations that the router's checker finds around the ECO
#
# The scratch session of eco_route.tcl holds every untouched net as special wires. The router judges the wires that
# it routes against each other, but not corner spacing and end-of-line spacing against a held wire, so its route
# can break both next to one. drc_check.tcl finds those violations in the spliced layout; every signal net of
# one is listed in eco_repair_release.txt, the ECO's net and the held net alike. This scratch session reads the
# spliced layout (6_1_fill.def), takes the wires off the listed nets, holds every other signal net as special wires
# as eco_route.tcl does, and routes the listed nets again, so that each pair of a violation is routed, and judged,
# together. A routed net can still break the two rules against a held wire that it passes. So each held shape on a
# routing layer is drawn for the router longer along its layer's direction, by the layer's corner spacing (20 nm on
# M2 and M3, 40 nm above; a via as its metal and cut rectangles): a routed shape near a held line end then meets the
# ordinary spacing rule, which the router does judge. The longer shapes exist only in this session; the spliced
# database keeps the held wires as they are.
#
# Writes 6_1_repaired.def and eco_repaired_nets.txt, whose wires eco_wires.py and eco_finish.tcl carry into the
# patched database.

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

# Every other signal net held: its wire as special shapes, metal drawn longer along the layer's direction
set tech [ord::get_db_tech]
set grow [dict create M2 20 M3 20 M4 40 M5 40 M6 40 M7 40]
proc held_box {swire layer x1 y1 x2 y2} {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [dict exists $::grow $name]} {
        set g [expr {[dict get $::grow $name] * [$::block getDbUnitsPerMicron] / 1000}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set x1 [expr {$x1 - $g}]
            set x2 [expr {$x2 + $g}]
        } else {
            set y1 [expr {$y1 - $g}]
            set y2 [expr {$y2 + $g}]
        }
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
}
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
                lassign [odb::dbShape_getViaXY $shape] x y
                foreach box [$via getBoxes] {
                    held_box $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            } else {
                held_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO repair: [dict size $route] nets routed again, $held held with $shapes shapes drawn longer"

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
