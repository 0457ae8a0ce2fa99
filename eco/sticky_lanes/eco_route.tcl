# Detailed route of the ECO's nets alone, every other wire held
#
# A scratch session reads the patched layout from DEF, since nets made special in a session read from the database
# are known to crash the router. The DEF has no hierarchy, so only the routed wires go back to the database. Every signal net that the ECO did not touch becomes a special net with its
# routed shapes as special wires, which the router takes as fixed, and the touched nets get a global route of their
# own and a detailed route. So do the nets released after an earlier try: one whose pin had no access point
# (DRT-1231), or a held net that a routed one could not get clear of.
# Writes 5_eco_routed.def and the names of its routed nets, whose wires eco_wires.py and eco_finish.tcl carry into
# the patched database.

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
foreach name [read_names $::env(RESULTS_DIR)/eco_released_nets.txt] {
    if {[$block findNet $name] eq "NULL"} {
        error "released net $name is not in the patched DEF"
    }
    puts "ECO route: net $name released"
    dict set route $name 1
}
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

set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# Windows around the violations of earlier tries, 0.5 um wider on each side: every signal net with a shape in one
# is routed again too, the clock tree's aside
set windows {}
foreach line [read_names $::env(RESULTS_DIR)/eco_release_windows.txt] {
    lassign $line x1 y1 x2 y2
    lappend windows [list [expr {int(($x1 - 0.5) * 1000)}] [expr {int(($y1 - 0.5) * 1000)}] \
                          [expr {int(($x2 + 0.5) * 1000)}] [expr {int(($y2 + 0.5) * 1000)}]]
}
proc in_window {shape} {
    foreach window $::windows {
        lassign $window x1 y1 x2 y2
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
            return 1
        }
    }
    return 0
}
if {[llength $windows]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $route [$net getName]]
            || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWirePathItr_begin $path_itr [$net getWire]
        set inside 0
        while {!$inside && [odb::dbWirePathItr_getNextPath $path_itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
                if {[in_window [odb::dbWirePathShape_shape_get $path_shape]]} {
                    set inside 1
                    break
                }
            }
        }
        if {$inside} {
            dict set route [$net getName] 1
        }
    }
    puts "ECO route: [llength $windows] windows, [expr {[dict size $route] - $touched}] nets released in all"
}

# New cells by row. A net with an M1 or M2 shape over a new cell is routed again too, since the cell's pins and
# obstructions there (the scan flop has both on M2) would short to it.
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_y0 [lindex $row_origin 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_rows [dict create]
foreach name [read_names $::env(RESULTS_DIR)/eco_new_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "new cell $name is not in the patched DEF"
    }
    set box [$inst getBBox]
    dict lappend new_rows [expr {([$box yMin] - $row_y0) / $row_height}] [list [$box xMin] [$box xMax]]
}
proc over_new_cell {x1 y1 x2 y2} {
    for {set row [expr {($y1 - $::row_y0) / $::row_height}]} {$row <= ($y2 - 1 - $::row_y0) / $::row_height} {incr row} {
        if {[dict exists $::new_rows $row]} {
            foreach span [dict get $::new_rows $row] {
                if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Every other signal net held: its wire as special shapes, vias at their origins
set held 0
set shapes 0
set covered 0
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
    set items {}
    set over 0
    odb::dbWirePathItr_begin $path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set low [expr {[[$via getBottomLayer] getName] in {M1 M2}}]
                lappend items [list via $via {*}[odb::dbShape_getViaXY $shape]]
            } else {
                set low [expr {[[$shape getTechLayer] getName] in {M1 M2}}]
                lappend items [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            if {$low && [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set over 1
            }
        }
    }
    if {$over} {
        odb::dbWire_destroy $wire
        dict set route [$net getName] 1
        incr covered
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $covered nets with wires over new cells routed again"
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
set out [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
foreach name [lsort [dict keys $route]] {
    puts $out $name
}
close $out
