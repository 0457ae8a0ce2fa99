# Trial 4 of the ECO's route repair (run record ECO sticky_lanes, section Repair of the route); not in the flow. Run
# as written but for its file paths, with FLOW_VARIANT=sticky_lanes_rdev on a copy of the routed patch
# (6_1_fill.odb), on 79 nets in eco_repair_release.txt: the ECO's net of each violation of trial 3's first check
# report that involves the ECO, and the held net of each violation with a new cell. The router's first pass, which
# leaves every net with a wire alone, reported 890 violations by 30% of the die at 27 GB, and the router stopped after
# 40%, about 10 minutes into the pass, with DRT-1231 on the scan-enable pin of an untouched flop in u_mlse3.
#
# Attempt 4: the stock incremental ECO route in the whole patched database
source eco/sticky_lanes/wire_io.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc read_names {path} { set n {}; set in [open $path]; while {[gets $in l] >= 0} { if {[string trim $l] ne ""} { lappend n [string trim $l] } }; close $in; return $n }
set path_itr [odb::new_dbWirePathItr]; set path [odb::new_dbWirePath]; set path_shape [odb::new_dbWirePathShape]
proc sig {net} {
  set w [$net getWire]; if {$w eq "NULL"} {return ""}
  set s {}
  odb::dbWirePathItr_begin $::path_itr $w
  while {[odb::dbWirePathItr_getNextPath $::path_itr $::path]} {
    while {[odb::dbWirePathItr_getNextShape $::path_itr $::path_shape]} {
      set sh [odb::dbWirePathShape_shape_get $::path_shape]
      lappend s [$sh isVia] [$sh xMin] [$sh yMin] [$sh xMax] [$sh yMax]
    }
  }
  return $s
}
set before [dict create]
foreach net [$block getNets] { if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set before [$net getName] [sig $net] } }
puts "A4: signatures of [dict size $before] nets"
# Guides of the ECO's routed nets from their wires (their stored guides are of release 1.0)
set grid [$block getGCellGrid]; set gx [$grid getGridX]; set gy [$grid getGridY]
set sx [expr {[lindex $gx 1]-[lindex $gx 0]}]; set sy [expr {[lindex $gy 1]-[lindex $gy 0]}]; set x0 [lindex $gx 0]; set y0 [lindex $gy 0]
set die [$block getDieArea]
proc gc {x1 y1 x2 y2} { list [expr {$::x0+($x1-$::x0)/$::sx*$::sx}] [expr {$::y0+($y1-$::y0)/$::sy*$::sy}] [expr {min([$::die xMax],$::x0+(($x2-1-$::x0)/$::sx+1)*$::sx)}] [expr {min([$::die yMax],$::y0+(($y2-1-$::y0)/$::sy+1)*$::sy)}] }
set release [read_names $::env(RESULTS_DIR)/eco_repair_release.txt]
set rel [dict create]; foreach n $release { dict set rel [[$block findNet $n] getName] 1 }
set ng 0
foreach name [read_names $::env(RESULTS_DIR)/eco_routed_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\/ /} $name]] }
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "no net $name" }
  if {[dict exists $rel [$net getName]]} continue
  foreach g [$net getGuides] { odb::dbGuide_destroy $g }
  set boxes [dict create]
  odb::dbWirePathItr_begin $path_itr [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
      set sh [odb::dbWirePathShape_shape_get $path_shape]
      if {[$sh isVia]} {
        set v [$sh getTechVia]; if {$v eq "NULL"} {set v [$sh getVia]}
        lassign [odb::dbShape_getViaXY $sh] x y
        foreach l [list [$v getBottomLayer] [$v getTopLayer]] { dict set boxes [list $l {*}[gc $x $y [expr {$x+1}] [expr {$y+1}]]] 1 }
      } else { dict set boxes [list [$sh getTechLayer] {*}[gc [$sh xMin] [$sh yMin] [$sh xMax] [$sh yMax]]] 1 }
    }
  }
  foreach k [dict keys $boxes] { lassign $k l a b c d; if {[$l getRoutingLevel] < 2} continue; odb::dbGuide_create $net $l $l [odb::new_Rect $a $b $c $d] 0; incr ng }
}
puts "A4: $ng guides for the ECO's routed nets"
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
foreach n [dict keys $rel] { odb::dbWire_destroy [[$block findNet $n] getWire] }
puts "A4: [dict size $rel] wires taken off"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/a4_drc.rpt -verbose 1 -droute_end_iter 12
set changed {}
dict for {n s} $before { if {[sig [$block findNet $n]] ne $s} { lappend changed $n } }
set out [open $::env(RESULTS_DIR)/eco_repaired_nets.txt w]; puts $out [join $changed \n]; close $out
puts "A4: [llength $changed] nets changed"
write_db $::env(RESULTS_DIR)/6_1_fill_a4.odb
write_def $::env(RESULTS_DIR)/6_1_fill_a4.def
