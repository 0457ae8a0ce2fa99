# Small placed block for the spare fabric and the spare check, so that both run in CI in seconds
#
# A 40 x 40 um core of ASAP7 rows with the block's six clock ports, scan_en, a few scan flops on each clock (four in
# each elastic buffer u_eb<k>, four in the AHB bridge u_ahb, six on core_clk) and a string of inverters spread over
# the core, placed as a global placement would leave them. The fabric is then made by
# flow/compact_spare/spares.tcl, as in the flow's placement hook, and the spare flops of each clock are stitched
# into a chain of their own between two new ports, in place of flow/scan.tcl. Writes the database to $OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip spare_fixture]
$block setDefUnits [[$db getTech] getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
if {$site eq "NULL"} {
    error "Fixture: no site asap7sc7p5t"
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Die and rows: 148 rows of 740 sites from (2.16, 2.16) um, alternately R0 and MX
set core_x 2160
set core_y 2160
set row_count 148
set site_count 740
set die_x [expr {2 * $core_x + $site_count * $site_width}]
set die_y [expr {2 * $core_y + $row_count * $row_height}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
$block setCoreArea [odb::new_Rect $core_x $core_y [expr {$die_x - $core_x}] [expr {$die_y - $core_y}]]
for {set r 0} {$r < $row_count} {incr r} {
    odb::dbRow_create $block ROW_$r $site $core_x [expr {$core_y + $r * $row_height}] \
        [expr {$r % 2 ? "MX" : "R0"}] HORIZONTAL $site_count $site_width
}

# Supplies
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    $net setSpecial
}

# Ports
proc port {name direction} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    return $net
}
set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
foreach clock $clocks {
    set clock_net($clock) [port $clock INPUT]
}
set scan_en [port scan_en INPUT]

# A placed cell; x and y in um, snapped to a site and a row
proc cell {master name x y} {
    global block site_width row_height core_x core_y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set row [expr {int(($y * 1000 - $core_y) / $row_height)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {$core_x + int(($x * 1000 - $core_x) / $site_width) * $site_width}] \
        [expr {$core_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
            $iterm connect [$block findNet VDD]
        } elseif {$type eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }
    return $inst
}

# Functional scan flops: {clock name x y}
set flops {}
foreach lane {0 1 2 3} {x y} {8 8 34 8 8 34 34 34} {
    for {set n 0} {$n < 4} {incr n} {
        lappend flops [list lane_clk$lane u_eb$lane/word_slot_$n [expr {$x + $n}] $y]
    }
}
foreach n {0 1 2 3} x {6 12 30 36} {
    lappend flops [list hclk u_ahb/register_$n $x 21]
}
foreach n {0 1 2 3 4 5} {x y} {5 15 20 5 20 38 38 20 15 28 28 14} {
    lappend flops [list core_clk u_core/state_$n $x $y]
}
foreach flop $flops {
    lassign $flop clock name x y
    set inst [cell SDFHx1_ASAP7_75t_L $name $x $y]
    [$inst findITerm CLK] connect $clock_net($clock)
    [$inst findITerm SE] connect $scan_en
}

# Inverters every 3 um along every tenth row, each driving the next
set n 0
set previous ""
for {set y 3.0} {$y < 41.0} {set y [expr {$y + 2.7}]} {
    for {set x 3.0} {$x < 41.0} {set x [expr {$x + 3.0}]} {
        set inst [cell INVx1_ASAP7_75t_L u_core/inverter_$n $x $y]
        if {$previous ne ""} {
            set net [odb::dbNet_create $block u_core/inverter_net_$n]
            [$previous findITerm Y] connect $net
            [$inst findITerm A] connect $net
        }
        set previous $inst
        incr n
    }
}

source flow/compact_spare/spares.tcl

# Each clock's spare flops in a chain of their own, SI from scan_in_<clock>, QN to scan_out_<clock>
foreach clock $clocks {
    set chain [lsort [lmap inst [$block getInsts] {
        expr {[string match spare_*_SDFHx1_* [$inst getName]]
              && [[$inst findITerm CLK] getNet] eq $clock_net($clock) ? [$inst getName] : [continue]}
    }]]
    if {[llength $chain] == 0} {
        error "Fixture: no spare flop on $clock"
    }
    set net [port scan_in_$clock INPUT]
    foreach name $chain {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $net
        set net [odb::dbNet_create $block ${name}_qn]
        [$flop findITerm QN] connect $net
    }
    set bterm [odb::dbBTerm_create $net scan_out_$clock]
    $bterm setIoType OUTPUT
    puts "Fixture: chain on $clock, [llength $chain] spare flops"
}

write_db $::env(OUT)
