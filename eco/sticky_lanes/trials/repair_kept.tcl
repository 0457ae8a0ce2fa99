# Trial 2 of the ECO's route repair (run record ECO sticky_lanes, section Repair of the route); not in the flow.
# Run with FLOW_VARIANT=sticky_lanes_rdev on a copy of the routed patch (6_1_fill.def written from 6_1_fill.odb) and
# ECO_REPAIR_END_ITER=20. The premise below did not hold: the router's first pass, which routes nothing here, reported
# 644 violations of other kinds, found 2 of the corner-spacing violations, and took 10.8 minutes over the die at 25 GB;
# the run was stopped in its second pass.
#
# Router repair of the ECO's route against the wires around it
#
# The scratch session of eco_route.tcl holds every untouched net as special wires, and the router checks neither
# corner spacing nor end-of-line spacing against those, so its route can break both rules next to a held wire. This
# second scratch session reads the spliced layout (6_1_fill.def, written from the patched database) and keeps as
# ordinary routed nets, wires and all, the ECO's routed nets and every net with a shape near them or near a new cell.
# Only nets further away become special wires. The router then takes every kept wire as initial routing, leaves it
# in place while nothing is wrong with it, checks every rule between the kept shapes, and rips up and routes again
# only the nets of the violations that it finds.
#
# Writes 6_1_repaired.def and eco_repaired_nets.txt, the nets whose wires the router changed, which eco_wires.py and
# finish.tcl carry into the patched database.

foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_1_fill.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# The zone: bins of 2 um touched by a routed net's shape or a new cell, grown by one bin on each side, so that a
# kept net reaches at least 2 um past any shape of the ECO
set bin [expr {2 * $dbu}]
set zone [dict create]
proc mark {x1 y1 x2 y2} {
    for {set i [expr {$x1 / $::bin - 1}]} {$i <= $x2 / $::bin + 1} {incr i} {
        for {set j [expr {$y1 / $::bin - 1}]} {$j <= $y2 / $::bin + 1} {incr j} {
            dict set ::zone $i,$j 1
        }
    }
}
proc in_zone {x1 y1 x2 y2} {
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
        for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
            if {[dict exists $::zone $i,$j]} {
                return 1
            }
        }
    }
    return 0
}

set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# A wire's shapes as a list of {kind object x1 y1 x2 y2 ...}: a rectangle's layer, or a via and its origin
proc wire_shapes {wire} {
    set shapes {}
    odb::dbWirePathItr_begin $::path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $::path_itr $::path]} {
        while {[odb::dbWirePathItr_getNextShape $::path_itr $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}$box {*}[odb::dbShape_getViaXY $shape]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] {*}$box]
            }
        }
    }
    return $shapes
}

# The ECO's routed nets, and those that an earlier repair pass changed
set routed [dict create]
set names [read_names $::env(RESULTS_DIR)/eco_routed_nets.txt]
if {[file exists $::env(RESULTS_DIR)/eco_repaired_nets_all.txt]} {
    lappend names {*}[read_names $::env(RESULTS_DIR)/eco_repaired_nets_all.txt]
}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "routed net $name has no wire in the spliced DEF"
    }
    dict set routed [$net getName] 1
    foreach shape [wire_shapes [$net getWire]] {
        mark {*}[lrange $shape 2 5]
    }
}
foreach name [read_names $::env(RESULTS_DIR)/eco_new_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "new cell $name is not in the spliced DEF"
    }
    set box [$inst getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "ECO repair: [dict size $routed] routed or repaired nets, zone of [dict size $zone] bins of 2 um"

# Kept nets with their wires as they are, every other signal net held as special wires
set before [dict create]
set kept 0
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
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
    set items [wire_shapes $wire]
    set near [dict exists $routed [$net getName]]
    foreach item $items {
        if {$near} {
            break
        }
        set near [in_zone {*}[lrange $item 2 5]]
    }
    if {$near} {
        dict set before [$net getName] $items
        incr kept
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x1 y1 x2 y2 x y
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
puts "ECO repair: $kept nets kept with their wires, $held held with $shapes shapes"

# Guides for the kept nets, from their own wires: each shape's gcells on its layer, and a via's gcell on both its
# layers. (A first form took the kept wires off for a new global route and put them back with wire_io.tcl; the
# router then reported 32,396 minimum-area violations on M2, for a cause not found.)
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set x0 [lindex $grid_x 0]
set y0 [lindex $grid_y 0]
set die [$block getDieArea]
proc gcells {x1 y1 x2 y2} {
    list [expr {$::x0 + ($x1 - $::x0) / $::step_x * $::step_x}] \
         [expr {$::y0 + ($y1 - $::y0) / $::step_y * $::step_y}] \
         [expr {min([$::die xMax], $::x0 + (($x2 - 1 - $::x0) / $::step_x + 1) * $::step_x)}] \
         [expr {min([$::die yMax], $::y0 + (($y2 - 1 - $::y0) / $::step_y + 1) * $::step_y)}]
}
set bottom_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set guides 0
dict for {name items} $before {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set boxes [dict create]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x1 y1 x2 y2 x y
            set box [gcells $x $y [expr {$x + 1}] [expr {$y + 1}]]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set boxes [list $layer {*}$box] 1
            }
        } else {
            lassign $item kind layer x1 y1 x2 y2
            dict set boxes [list $layer {*}[gcells $x1 $y1 $x2 $y2]] 1
        }
    }
    foreach key [dict keys $boxes] {
        lassign $key layer x1 y1 x2 y2
        if {[$layer getRoutingLevel] < $bottom_level} {
            continue
        }
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
        incr guides
    }
}
puts "ECO repair: $guides guides for [dict size $before] kept nets"

# The router: its first passes leave every kept wire alone, and the later ones rip up and route again the nets of
# each violation
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_repair_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_REPAIR_END_ITER)

# The nets whose wires the router changed
set changed {}
dict for {name items} $before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "kept net $name lost its wire in the repair"
    }
    if {[wire_shapes $wire] ne $items} {
        lappend changed $name
    }
}
set out [open $::env(RESULTS_DIR)/eco_repaired_nets.txt w]
foreach name [lsort $changed] {
    puts $out $name
}
close $out
set again [llength [lmap name $changed { expr {[dict exists $routed $name] ? $name : [continue]} }]]
puts "ECO repair: [llength $changed] nets with new wires, $again of them routed by the ECO before"
write_def $::env(RESULTS_DIR)/6_1_repaired.def
