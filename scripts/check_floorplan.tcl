# Floorplan and scan targets of the plan, held against the flow's databases and settings.
# FLOORPLAN_DB is the floorplan with its scan flops, PLACED_DB the design with stitched chains, FLOW_SETTINGS
# the flow's make settings. Exits 1 on any miss.

set failures 0
proc miss {message} {
    upvar #0 failures failures
    puts "MISS: $message"
    incr failures
}
proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Settings
set settings [dict create]
proc read_settings {path} {
    upvar #0 settings settings
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
            read_settings $included
        } elseif {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}
read_settings $::env(FLOW_SETTINGS)
foreach {name target} {MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $target} {
        miss "$name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $target"
    }
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name] || [dict get $settings $name] <= 0} {
        miss "$name leaves no keep-out between the SRAMs and the rows"
    }
}

# Floorplan
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FLOORPLAN_DB)
set block [[$db getChip] getBlock]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

set cell_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [$inst getName] $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        miss "[$inst getName] is still a plain flop at the floorplan"
    }
}
# A fabric of spare cells, added after global placement, counts at the floorplan (SPARES_DB, the placed design)
if {[info exists ::env(SPARES_DB)]} {
    set spares_db [odb::dbDatabase_create]
    odb::read_db $spares_db $::env(SPARES_DB)
    set spare_area 0.0
    foreach inst [[[$spares_db getChip] getBlock] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {$spare_area == 0} {
        miss "no spare cells in $::env(SPARES_DB)"
    }
    puts [format "Spare cells %.1f um2 from %s" $spare_area $::env(SPARES_DB)]
    set cell_area [expr {$cell_area + $spare_area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] / $dbu * [$core dy] / $dbu)}]
puts [format "Utilization %.2f%% (cells %.1f um2, SRAMs %.1f um2), die %.3f x %.3f um, aspect %.3f" \
    $utilization $cell_area $macro_area $width $height [expr {$width / $height}]]
# The release's outline is set by utilization. A derivative types its die, so its outline is checked as typed and
# its utilization against the figure derived with it (FLOORPLAN_DIE, FLOORPLAN_UTILIZATION).
lassign [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : "56 1"}] \
    target_utilization tolerance
if {![near $utilization $target_utilization $tolerance]} {
    miss [format "utilization %.2f%%, target %s +- %s" $utilization $target_utilization $tolerance]
}
if {[info exists ::env(FLOORPLAN_DIE)]} {
    lassign $::env(FLOORPLAN_DIE) die_width die_height
    if {![near $width $die_width 0.0005] || ![near $height $die_height 0.0005]} {
        miss [format "die %.3f x %.3f um, typed %.3f x %.3f" $width $height $die_width $die_height]
    }
}
if {![near [expr {$width / $height}] 1.4 0.02]} {
    miss [format "aspect %.3f, target 1.4 +- 0.02" [expr {$width / $height}]]
}

# SRAM orientation and position: north pairs MY then R0, south pairs R180 then MX, the coefficient SRAM R0
set expected [dict create u_coef/u_coef_ram/u_ram R0]
foreach lane {0 1 2 3} {
    dict set expected u_tb$lane/u_bank0/u_ram [expr {$lane < 2 ? "MY" : "R180"}]
    dict set expected u_tb$lane/u_bank1/u_ram [expr {$lane < 2 ? "R0" : "MX"}]
}
dict for {name orient} $expected {
    if {![dict exists $macros $name]} {
        miss "no SRAM $name"
        continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        miss "$name is [$inst getOrient], not $orient"
    }
    set north [expr {[string match u_coef* $name] || [regexp {u_tb[01]/} $name]}]
    if {$north && ![near [$box yMax] [$core yMax] [expr {0.1 * $dbu}]]} {
        miss "$name is not flush with the north edge of the core"
    }
    if {!$north && ![near [$box yMin] [$core yMin] [expr {0.1 * $dbu}]]} {
        miss "$name is not flush with the south edge of the core"
    }
    if {[$inst getHalo] eq "NULL"} {
        miss "$name has no halo"
    }
    # Keep-out: no row within the halo
    set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $dbu - 1}]
    set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $dbu - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
            [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
            miss "row [$row getName] enters the keep-out of $name"
            break
        }
    }
}
foreach lane {0 1 2 3} {
    if {[dict exists $macros u_tb$lane/u_bank0/u_ram] && [dict exists $macros u_tb$lane/u_bank1/u_ram]} {
        set channel [expr {([[[dict get $macros u_tb$lane/u_bank1/u_ram] getBBox] xMin] -
                            [[[dict get $macros u_tb$lane/u_bank0/u_ram] getBBox] xMax]) / $dbu}]
        if {![near $channel 12 1]} {
            miss [format "lane %d channel is %.2f um, planned about 12" $lane $channel]
        }
    }
}

# Pin sides
proc pin_side {bterm} {
    upvar #0 die die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set lane_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -regexp -- $name {
        {^lane_} { set side west }
        {^(h[a-z]+|hrdata|hwdata|haddr|htrans|hsize)(\[\d+\])?$} { set side north }
        {^dec_} { set side east }
        default { set side south }
    }
    if {$name eq "hclk"} {
        set side south
    }
    if {[llength [$bterm getBPins]] == 0} {
        miss "$name is not placed"
        continue
    }
    if {[pin_side $bterm] ne $side} {
        miss "$name is on the [pin_side $bterm] edge, planned $side"
    }
}

# Lane 0 northmost, and each lane clock in the middle of its data pins
set previous_y [expr {[$die yMax] + 1}]
foreach lane {0 1 2 3} {
    set data_y {}
    foreach bit [lsort -integer [lmap bterm [$block getBTerms] {
            if {![regexp "^lane_data$lane\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
            set bit }]] {
        lappend data_y [lindex [pin_centre [$block findBTerm "lane_data$lane\[$bit\]"]] 1]
    }
    set data_y [lsort -real $data_y]
    set middle [expr {([lindex $data_y 11] + [lindex $data_y 12]) / 2.0}]
    set clock_y [lindex [pin_centre [$block findBTerm lane_clk$lane]] 1]
    if {!([lindex $data_y 11] < $clock_y && $clock_y < [lindex $data_y 12])} {
        miss "lane_clk$lane is not in the middle of its bus"
    }
    if {$clock_y >= $previous_y} {
        miss "lane $lane lies north of lane [expr {$lane - 1}]"
    }
    set previous_y $clock_y
}
set core_clk_x [lindex [pin_centre [$block findBTerm core_clk]] 0]
if {![near $core_clk_x [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {0.05 * [$die dx]}]]} {
    miss "core_clk is not in the middle of the south edge"
}

# Without a placed database (PLACED_DB=none, in CI for the derivative) the chains are left out, and said to be
if {$::env(PLACED_DB) eq "none"} {
    if {$failures} {
        puts "check_floorplan: $failures misses"
        exit 1
    }
    puts "check_floorplan: floorplan targets met, scan chains not checked (no placed database)"
    exit 0
}

# Scan chains on the placed design: 13, each in one domain, chain k on its planned clock
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(PLACED_DB)
set block [[$placed getChip] getBlock]

proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return [clock_port [[$inst findITerm A] getNet]]
    }
    if {[regexp {^ICG} $master]} {
        return [clock_port [[$inst findITerm CLK] getNet]]
    }
    return ""
}

# The next scan flop, or the scan output, that a net reaches through buffers
proc scan_step {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list out [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list none ""]
}

set chained 0
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} {
    set planned [expr {$chain < 4 ? "lane_clk$chain" : ($chain == 4 ? "hclk" : "core_clk")}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set end ""
    while {1} {
        lassign [scan_step $net] kind found
        if {$kind ne "flop"} {
            set end $found
            break
        }
        incr length
        set last $found
        set clock [clock_port [[$found findITerm CLK] getNet]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$found findITerm QN] getNet]
        if {$length > 100000} {
            break
        }
    }
    puts "Chain $chain: $length flops on [join $clocks {, }], ends at [expr {$end eq {} ? {nothing} : $end}]"
    if {$end ne "scan_out\[$chain\]"} {
        miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    if {$length && [regexp {sync[^/]*/stage1} [$last getName]]} {
        miss "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
    if {$clocks ne [list $planned]} {
        miss "chain $chain is on [join $clocks {, }], planned $planned alone"
    }
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "Scan flops: $scan_flops, in chains: $chained"
if {$chained != $scan_flops} {
    miss "[expr {$scan_flops - $chained}] scan flops are in no chain"
}

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: all targets met"
