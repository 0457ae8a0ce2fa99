# Spare-cell fabric of release 2.1, against the Kearsarge-RX specification, section Spare cells

set failures 0
proc miss {message} {
    upvar #0 failures failures
    puts "MISS: $message"
    incr failures
}

if {[catch {read_db $::env(DB)} message]} {
    puts "MISS: database $::env(DB) not read: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# The bad cases damage the database here
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

# Cells of one cluster, by type and count
set cluster_cells {
    SDFHx1 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XNOR2x1 1 INVx2 2 BUFx4 1
    BUFx2 1 TIELOx1 1 TIEHIx1 1
}
set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
set reach [expr {16.2 * $dbu}]
set name_pattern {^(spare_[0-9]+_[0-9]+)_([A-Za-z0-9]+)_([0-9]+)$}
set master_pattern {^([A-Z0-9]+)x(p?)([0-9]+)f?_ASAP7_75t_([A-Z]+)$}

# Spare cells by cluster
set spares [dict create]
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $name_pattern $name -> prefix]} {
        dict set spares $name $inst
        dict lappend members $prefix $inst
    } elseif {[string match spare_* $name]} {
        miss "$name is named as a spare but not as spare_<column>_<row>_<cell>_<n>"
    }
}
if {[dict size $spares] == 0} {
    puts "MISS: no spare cells in $::env(DB)"
    exit 1
}

# Spares taken into use
set in_use {}
if {![info exists ::env(IN_USE)]} {
    miss "no list of spares in use (IN_USE)"
} elseif {[catch {open $::env(IN_USE)} file]} {
    miss "list of spares in use not read: $file"
} else {
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[regexp {\s} $line]} {
            miss "$::env(IN_USE) line $number not parsed: $line"
        } elseif {![regexp $name_pattern $line]} {
            miss "$::env(IN_USE) line $number: $line is not a spare cell name"
        } elseif {![dict exists $spares $line]} {
            miss "spare in use $line does not exist"
        } elseif {$line ni $in_use} {
            lappend in_use $line
        }
    }
    close $file
}

# The driver of a net when it is a spare cell of the given cluster with a master that matches the pattern, else ""
proc cluster_driver {net prefix pattern} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] != 1} {
        return ""
    }
    set driver [lindex $drivers 0]
    if {![string match ${prefix}_* [$driver getName]] || ![regexp $pattern [[$driver getMaster] getName]]} {
        return ""
    }
    return $driver
}

# Whether a net has a driver (an input port or a cell output), or a load
proc has_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}
proc has_load {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# The input port behind a net, back through buffers and inverters: {port name}, {gate instance} at a clock
# gate, or {stop instance} at any other cell or at a net without a driver
proc trace_back {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list stop "no driver"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [list gate [$inst getName]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [set net [[$inst findITerm A] getNet]] eq "NULL"} {
            return [list stop "[$inst getName] ($master)"]
        }
    }
    return [list stop "a loop"]
}

# Completeness
set complete {}
set by_type [dict create]
set area 0.0
dict for {prefix cells} $members {
    set names [lmap inst $cells { $inst getName }]
    set expected {}
    set good 1
    dict for {type count} $cluster_cells {
        for {set n 0} {$n < $count} {incr n} {
            lappend expected ${prefix}_${type}_$n
            if {"${prefix}_${type}_$n" ni $names} {
                miss "cluster $prefix incomplete: no ${type}_$n"
                set good 0
            }
        }
    }
    foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict incr by_type [regsub {_ASAP7_75t_L$} $master ""]
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        regexp $name_pattern $name -> prefix type
        if {$name ni $expected} {
            miss "cluster $prefix incomplete: $name is not one of its cells"
            set good 0
            continue
        }
        if {![regexp $master_pattern $master -> function fraction drive vt]
            || ![regexp $master_pattern ${type}_ASAP7_75t_L -> type_function] || $function ne $type_function} {
            miss "cluster $prefix incomplete: $name is a $master"
            set good 0
            continue
        }
        if {$vt ne "L"} {
            miss "cluster $prefix incomplete: $name is a $master, not LVT"
            set good 0
        }
        if {$fraction ne "" || $drive < 1} {
            miss "cluster $prefix incomplete: $name is a $master, below x1 drive"
            set good 0
        }
        if {![$inst isPlaced]} {
            miss "cluster $prefix incomplete: $name is not placed"
            set good 0
        }
    }
    if {$good} {
        lappend complete $prefix
    }
}

# Ties, open outputs and flop connections of the spares not in use
set flops_of [dict create]
dict for {name inst} $spares {
    regexp $name_pattern $name -> prefix type
    if {[string match TIE* $type]} {
        continue
    }

    # A flop in use still counts for its clock
    if {$name in $in_use} {
        if {$type eq "SDFHx1" && [set clock [[$inst findITerm CLK] getNet]] ne "NULL"} {
            lassign [trace_back $clock] kind source
            if {$kind eq "port"} {
                dict lappend flops_of $source $prefix
            }
        }
        continue
    }

    if {$type ne "SDFHx1"} {
        foreach iterm [$inst getITerms] {
            set pin "$name/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [cluster_driver $net $prefix {^TIE(HI|LO)}] eq ""} {
                miss "$pin is not tied by its cluster ([expr {$net eq "NULL" ? "no net" : "net [$net getName]"}])"
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                miss "$pin drives net [$net getName]"
            }
        }
        continue
    }

    if {[cluster_driver [[$inst findITerm D] getNet] $prefix {^TIELO}] eq ""} {
        miss "$name/D is not on the TIELO net of its cluster"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![has_driver $clock]} {
        miss "$name/CLK is unconnected"
    } else {
        lassign [trace_back $clock] kind source
        if {$kind eq "gate"} {
            miss "$name/CLK is behind the clock gate $source"
        } elseif {$kind ne "port" || $source ni $clock_ports} {
            miss "$name/CLK reaches no clock port (stops at $source)"
        } else {
            dict lappend flops_of $source $prefix
        }
    }
    foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![has_driver $net]} {
            miss "$name/$pin is unconnected"
        } elseif {$pin eq "SE" && [set source [trace_back $net]] ne {port scan_en}} {
            miss "$name/SE reaches no scan_en port (stops at [lindex $source 1])"
        }
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || ![has_load $net]} {
        miss "$name/QN is unconnected"
    }
}

# Clusters per clock
set per_clock {}
foreach clock $clock_ports {
    set clusters 0
    if {[dict exists $flops_of $clock]} {
        set clusters [llength [lsort -unique [dict get $flops_of $clock]]]
    }
    if {$clusters == 0} {
        miss "no spare flop on $clock"
    }
    lappend per_clock "$clock $clusters"
}

# Centres of the complete clusters with no spare in use
set centres {}
foreach prefix $complete {
    set cells [dict get $members $prefix]
    if {[llength [lmap inst $cells { expr {[$inst getName] in $in_use ? $inst : [continue]} }]]} {
        continue
    }
    set boxes [lmap inst $cells { $inst getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend centres $prefix [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# Complete clusters by square of the reach. A cluster within reach of a cell lies in one of the nine squares
# around the cell's own, so the others are searched only for a cell beyond reach.
set squares [dict create]
foreach {prefix cx cy} $centres {
    dict lappend squares [list [expr {int(floor($cx / $reach))}] [expr {int(floor($cy / $reach))}]] $prefix $cx $cy
}
set around [dict create]

# Distance rule: each placed standard cell's centre to the nearest centre
set farthest -1.0
set farthest_cell ""
set farthest_cluster ""
set beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set square [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]]
    if {![dict exists $around $square]} {
        lassign $square sx sy
        set candidates {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$sx + $dx}] [expr {$sy + $dy}]]
                if {[dict exists $squares $key]} {
                    lappend candidates {*}[dict get $squares $key]
                }
            }
        }
        dict set around $square $candidates
    }
    foreach candidates [list [dict get $around $square] $centres] {
        set nearest 1e18
        set nearest_cluster ""
        foreach {prefix cx cy} $candidates {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_cluster $prefix
            }
        }
        if {$nearest <= $reach} {
            break
        }
    }
    if {$nearest > $reach} {
        incr beyond
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
        set farthest_cluster $nearest_cluster
        set farthest_at [format "%.2f, %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}

# Figures
set flops [llength [lsearch -all -glob [dict keys $spares] *_SDFHx1_*]]
puts "SPARE: [dict size $members] clusters, [llength $complete] complete, [dict size $spares] cells, $flops flops,\
      [llength $in_use] in use"
puts "SPARE: clusters by clock: [join $per_clock {, }]"
set types [lmap type [lsort [dict keys $by_type]] { list $type [dict get $by_type $type] }]
puts "SPARE: cells by type: [join $types {, }]"
puts [format "SPARE: area %.2f um2" $area]
if {$farthest_cluster eq ""} {
    miss "no complete cluster free of spares in use"
} else {
    puts [format "SPARE: largest distance %.3f um, from %s (%s um) to cluster %s" [expr {$farthest / $dbu}] \
              $farthest_cell $farthest_at $farthest_cluster]
    if {$beyond > 0} {
        miss [format "distance rule: %d cells beyond %.1f um of a complete cluster, up to %.3f um (%s)" $beyond \
                  [expr {$reach / $dbu}] [expr {$farthest / $dbu}] $farthest_cell]
    }
}
puts "SPARE: $failures misses"
if {$failures > 0} {
    exit 1
}
