# Trial 5 of the ECO's route repair (run record ECO sticky_lanes, section Repair of the route), the first form of
# eco_corner_fix.tcl; not in the flow. Run with FLOW_VARIANT=sticky_lanes_rdev on a copy of the routed patch and
# trial 3's first check report: 121 corner violations patched with 111 rectangles on 74 nets, and the checker then
# found 35 violations involving the ECO, none of them corner spacing, against 156 before.
#
# Every corner-spacing violation of the checker on M2 and M3 that involves the ECO lies between shapes on adjacent
# tracks at the ordinary 18 nm, whose line ends miss each other along the track by less than the rule's 20 nm.
# Drawn 1 nm past the other shape's end, the ECO's shape runs beside it at 18 nm, which the ordinary spacing rule allows, and the two
# convex corners no longer face each other. This session reads the routed patch (6_1_fill.odb), takes the checker's
# report (ECO_CHECK_REPORT, from drc_check_both.tcl), and for each such violation adds to the ECO net's wire a patch
# rectangle of its shape's width from its line end to 1 nm past the other end. The held wires stay as they are.
# Writes 6_1_fix.odb and 6_1_fill.def (for the checker) and lists the patched nets in eco_fixed_nets.txt.

source eco/sticky_lanes/wire_io.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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
# A net of the report by its DEF name: the database names its buses without the escapes
proc find_net {name} {
    foreach candidate [list $name [string map {\\/ /} $name] [string map {\\ {}} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}
set eco [dict create]
foreach name [read_names $::env(RESULTS_DIR)/eco_routed_nets.txt] {
    dict set eco [[find_net $name] getName] 1
}

set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
# A net's metal rectangles on one layer, via enclosures included
proc metal {net layer} {
    set boxes {}
    odb::dbWirePathItr_begin $::path_itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $::path_itr $::path]} {
        while {[odb::dbWirePathItr_getNextShape $::path_itr $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [odb::dbShape_getViaXY $shape] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    # Patch rectangles, which the path iterator leaves out
    set decoder [odb::new_dbWireDecoder]
    odb::dbWireDecoder_begin $decoder [$net getWire]
    while {[set op [lindex $::wire_ops [odb::dbWireDecoder_next $decoder]]] ne "END_DECODE"} {
        if {$op eq "RECT"} {
            set shape [odb::dbWire_getShape [$net getWire] [odb::dbWireDecoder_getJunctionId $decoder]]
            if {[$shape getTechLayer] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# A rectangle as {across-low across-high along-low along-high} on its layer
proc along_across {layer box} {
    lassign $box a1 b1 a2 b2
    if {[$layer getDirection] eq "VERTICAL"} {
        return [list $a1 $a2 $b1 $b2]
    }
    return [list $b1 $b2 $a1 $a2]
}

# Wire widths, which are also the spacing of wires on adjacent tracks, on the layers that the violations lie on
set widths [dict create M2 18 M3 18 M4 24]

# The violations: corner spacing on M2 to M4 between an ECO net and another, 18 nm across the tracks
set patches [dict create]
set seen 0
set skipped 0
set in [open $::env(ECO_CHECK_REPORT)]
set lines [split [read $in] "\n"]
close $in
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![string match "violation type: Corner Spacing*" [lindex $lines $index]]} {
        continue
    }
    set line [lindex $lines $index+1]
    set sources [split [string trim [string range $line [string first "srcs:" $line]+5 end]] " "]
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [lindex $lines $index+2] \
              -> bx1 by1 bx2 by2 layer_name]} {
        error "unread line: [lindex $lines $index+2]"
    }
    if {![dict exists $::widths $layer_name]} {
        continue
    }
    set ours {}
    foreach source $sources {
        if {![string match net:* $source]} {
            continue
        }
        set net [find_net [string range $source 4 end]]
        if {$net ne "NULL" && [dict exists $eco [$net getName]]} {
            lappend ours $net
        }
    }
    if {[llength $ours] == 0} {
        continue
    }
    incr seen
    set layer [$tech findLayer $layer_name]
    lassign [lmap v [list $bx1 $by1 $bx2 $by2] { expr {round($v * 1000)} }] x1 y1 x2 y2
    # Across and along the track
    if {[$layer getDirection] eq "VERTICAL"} {
        set across [list $x1 $x2]
        set along [list $y1 $y2]
    } else {
        set across [list $y1 $y2]
        set along [list $x1 $x2]
    }
    if {[lindex $across 1] - [lindex $across 0] != [dict get $::widths $layer_name]} {
        incr skipped
        continue
    }
    # The two convex corners sit at opposite corners of the box. The ECO's shape is the one whose edge along the
    # track lies on the box's side across; its patch, on its own track, runs from 1 nm before the box to 1 nm past
    # it, so that whichever end is its own it now reaches 1 nm past the other shape's end.
    set width [dict get $::widths $layer_name]
    set side ""
    foreach net [lrange $ours 0 0] {
        foreach box [metal $net $layer] {
            lassign [along_across $layer $box] c1 c2 l1 l2
            if {$l2 < [lindex $along 0] - 60 || $l1 > [lindex $along 1] + 60} {
                continue
            }
            if {$c2 == [lindex $across 0]} {
                set side low
            } elseif {$c1 == [lindex $across 1]} {
                set side high
            }
            if {$side ne ""} {
                break
            }
        }
    }
    set done [expr {$side ne ""}]
    if {$done} {
        if {$side eq "low"} {
            set c [list [expr {[lindex $across 0] - $width}] [lindex $across 0]]
        } else {
            set c [list [lindex $across 1] [expr {[lindex $across 1] + $width}]]
        }
        set p [list [expr {[lindex $along 0] - 1}] [expr {[lindex $along 1] + 1}]]
        if {[$layer getDirection] eq "VERTICAL"} {
            set rect [list [lindex $c 0] [lindex $p 0] [lindex $c 1] [lindex $p 1]]
        } else {
            set rect [list [lindex $p 0] [lindex $c 0] [lindex $p 1] [lindex $c 1]]
        }
        dict lappend patches [$net getName] [list $layer_name {*}$rect]
        incr gaps([expr {[lindex $along 1] - [lindex $along 0]}])
    }
    if {!$done} {
        incr skipped
        puts "ECO fix: no line end found for [lindex $lines $index+1] [lindex $lines $index+2]"
    }
}
puts "ECO fix: $seen corner violations of the ECO on M2 to M4, [expr {$seen - $skipped}] patched, $skipped left"
foreach gap [lsort -integer [array names gaps]] {
    puts "ECO fix: box $gap nm long along the track: $gaps($gap)"
}

# The patches are appended to each net's wire as DEF patch wires: a path of one point and a rectangle about it
set names [dict keys $patches]
set encoder [odb::new_dbWireEncoder]
set count 0
foreach name $names {
    set net [$block findNet $name]
    odb::dbWireEncoder_append $encoder [$net getWire]
    foreach patch [lsort -unique [dict get $patches $name]] {
        lassign $patch layer_name px1 py1 px2 py2
        set x [expr {($px1 + $px2) / 2}]
        set y [expr {($py1 + $py2) / 2}]
        odb::dbWireEncoder_newPath $encoder [$tech findLayer $layer_name] ROUTED
        odb::dbWireEncoder_addPoint $encoder $x $y
        odb::dbWireEncoder_addRect $encoder [expr {$px1 - $x}] [expr {$py1 - $y}] [expr {$px2 - $x}] [expr {$py2 - $y}]
        incr count
    }
    odb::dbWireEncoder_end $encoder
}
puts "ECO fix: $count patches on [llength $names] nets"
set out [open $::env(RESULTS_DIR)/eco_fixed_nets.txt w]
puts $out [join [lsort $names] "\n"]
close $out
write_db $::env(RESULTS_DIR)/6_1_fix.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
