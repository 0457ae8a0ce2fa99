# Trial 3 of the ECO's route repair (run record ECO sticky_lanes, section Repair of the route); not in the flow.
#
# The router's rule check of the spliced layout, to find the nets that the ECO's repair must route again
#
# The router's own report judges only the wires that it routes against each other; this session reads the spliced
# layout (6_1_fill.def) with every net as an ordinary routed net and runs the router's checker over the ECO's area,
# the bounding box of its new cells and routed nets, so that the rules between the ECO's wires and the held ones
# are judged too. Writes the checker's report to ECO_CHECK_REPORT, and to eco_repair_release.txt the nets to route
# again: every signal net of each violation that involves the ECO, but a clock net that the ECO did not route.
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_1_fill.def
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

set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set area {}
proc grow {x1 y1 x2 y2} {
    if {$::area eq ""} {
        set ::area [list $x1 $y1 $x2 $y2]
    } else {
        lassign $::area a1 b1 a2 b2
        set ::area [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
    }
}
foreach name [concat [read_names $::env(RESULTS_DIR)/eco_routed_nets.txt] \
                     [read_names $::env(RESULTS_DIR)/eco_repaired_nets_all.txt]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "routed net $name has no wire in the spliced DEF"
    }
    odb::dbWirePathItr_begin $path_itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            grow [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
foreach name [read_names $::env(RESULTS_DIR)/eco_new_cells.txt] {
    set box [[$block findInst $name] getBBox]
    grow [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# The checker over the whole area at once needs more than 20 GB: it runs in strips 20 um wide that overlap by 1 um,
# one report each, joined into one
lassign $area x1 y1 x2 y2
set dbu [$block getDbUnitsPerMicron]
set strip [expr {20 * $dbu}]
set overlap $dbu
set total 0
set out [open $::env(ECO_CHECK_REPORT) w]
for {set x $x1; set index 0} {$x < $x2} {set x [expr {$x + $strip}]; incr index} {
    set box [list [expr {max($x1, $x - $overlap)}] $y1 [expr {min($x2, $x + $strip + $overlap)}] $y2]
    drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT).$index -marker_name eco_check_$index
    set count [[$block findMarkerCategory eco_check_$index] getMarkerCount]
    puts "ECO check: strip $index ($box): $count violations"
    incr total $count
    set in [open $::env(ECO_CHECK_REPORT).$index]
    puts -nonewline $out [read $in]
    close $in
    file delete $::env(ECO_CHECK_REPORT).$index
}
close $out
puts "ECO check: area $area, $total violations"

# The violations that involve the ECO, and their nets: every signal net of one, but a clock net that the ECO did
# not route
set eco [dict create]
foreach name [concat [read_names $::env(RESULTS_DIR)/eco_routed_nets.txt] \
                     [read_names $::env(RESULTS_DIR)/eco_repaired_nets_all.txt]] {
    dict set eco net:$name 1
}
foreach name [read_names $::env(RESULTS_DIR)/eco_new_cells.txt] {
    dict set eco inst:$name 1
}
set release [dict create]
set involved 0
set others 0
set in [open $::env(ECO_CHECK_REPORT)]
while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
        continue
    }
    set sources [split [string trim $sources] " "]
    set ours 0
    foreach source $sources {
        if {[dict exists $eco $source]} {
            set ours 1
        }
    }
    if {!$ours} {
        incr others
        continue
    }
    incr involved
    foreach source $sources {
        if {![string match net:* $source]} {
            continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "violation source $source is not a net of the spliced DEF"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && ![dict exists $eco $source]} {
            continue
        }
        dict set release $name 1
    }
}
close $in
set out [open $::env(RESULTS_DIR)/eco_repair_release.txt w]
foreach name [lsort [dict keys $release]] {
    puts $out $name
}
close $out
puts "ECO check: $involved violations involve the ECO, $others do not; [dict size $release] nets to route again"
