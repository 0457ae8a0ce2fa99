# The router's rule checker over the ECO's area of the patched layout, for the repair of the ECO's route
#
# The router judges corner spacing and end-of-line rules between wires that it routes in one run, but not between a
# wire that it routes and one held as a special wire, so the ECO's scratch route can break them next to a held wire.
# This session reads the patched layout as DEF (6_1_fill.def) with every net an ordinary routed net and runs the
# router's checker (drt::check_drc) over the bounding box of the ECO's new cells and routed nets, so that the rules
# between the ECO's wires and the held ones are judged too. It writes the report to ECO_CHECK_REPORT, for
# eco_corner_fix.tcl, and to eco_repair_release.txt the nets that eco_reroute.tcl routes again: of each violation
# other than corner spacing between two sources, one of them the ECO's (a net that it routed or repaired, or a new
# cell), the ECO's nets, or the held net where the ECO's source is a cell; where the previous round's check
# (ECO_CHECK_PREVIOUS) found the same violation at the same sources, the held nets too. A violation of one source
# alone (a net against itself) is counted and left: sign-off, which runs the same checker on three tilings, reported
# none of those on the ECO's layout.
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

# A net by name; the repaired nets' names may come from the database, which writes a bus bit without the DEF's
# escapes
proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "net $name is not in the patched DEF"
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
    set net [find_net $name]
    if {[$net getWire] eq "NULL"} {
        error "routed net $name has no wire in the patched DEF"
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

# The violations that involve the ECO, and the nets to route again
set eco [dict create]
foreach name [concat [read_names $::env(RESULTS_DIR)/eco_routed_nets.txt] \
                     [read_names $::env(RESULTS_DIR)/eco_repaired_nets_all.txt]] {
    dict set eco net:[[find_net $name] getName] 1
}
foreach name [read_names $::env(RESULTS_DIR)/eco_new_cells.txt] {
    dict set eco inst:$name 1
}
# The sources of the violations other than corner spacing that the previous round's check found
set previous [dict create]
if {[info exists ::env(ECO_CHECK_PREVIOUS)] && [file exists $::env(ECO_CHECK_PREVIOUS)]} {
    set in [open $::env(ECO_CHECK_PREVIOUS)]
    set type ""
    while {[gets $in line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            continue
        }
        if {$type ne "Corner Spacing" && [regexp {^\s*srcs: (.*)$} $line -> sources]} {
            dict set previous [lsort -unique [split [string trim $sources] " "]] 1
        }
    }
    close $in
}
set release [dict create]
array set counts {corner 0 other 0 single 0 others 0 again 0}
set in [open $::env(ECO_CHECK_REPORT)]
set type ""
while {[gets $in line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        continue
    }
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
        continue
    }
    set sources [lsort -unique [split [string trim $sources] " "]]
    set ours [lmap source $sources { expr {[dict exists $eco $source] ? $source : [continue]} }]
    if {[llength $ours] == 0} {
        incr counts(others)
        continue
    }
    if {[llength $sources] < 2} {
        incr counts(single)
        continue
    }
    if {$type eq "Corner Spacing"} {
        incr counts(corner)
        continue
    }
    incr counts(other)
    set nets [lmap source $ours { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
    if {[llength $nets] == 0} {
        foreach source $sources {
            if {[string match net:* $source]} {
                set net [$block findNet [string range $source 4 end]]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    # A violation that an earlier round left at the same sources: the held nets go too
    if {[dict exists $previous $sources]} {
        incr counts(again)
        foreach source $sources {
            if {[string match net:* $source]} {
                set net [$block findNet [string range $source 4 end]]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    foreach name $nets {
        dict set release $name 1
    }
}
close $in
set out [open $::env(RESULTS_DIR)/eco_repair_release.txt w]
foreach name [lsort [dict keys $release]] {
    puts $out $name
}
close $out
puts "ECO check: $counts(corner) corner-spacing and $counts(other) other violations between the ECO and another\
      source ($counts(again) of them left by the previous round), [dict size $release] nets to route again;\
      $counts(single) of one source and $counts(others) without the ECO left"
puts "ECO check: violations [expr {$counts(corner) + $counts(other)}]"
