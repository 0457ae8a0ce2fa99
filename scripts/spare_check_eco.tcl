# Spare-cell fabric with spares in use, against the Kearsarge-RX specification, section Metal-only ECO marker_guard

set rules {
    list "in-use list read"
    names "listed names are spares of the design"
    clusters "clusters complete, every cell of its master and placed"
    fixed "spares fixed at their places"
    dont_touch "spare gates, ties and tie nets dont_touch"
    ties "tie nets driven by their cluster, loading it alone"
    unlisted "every spare in use on the list"
    listed "listed spares used as the list says"
    free_gates "free gates tied by their cluster, outputs open"
    flops "flops clocked, scan-enabled and in their chain, free ones with D tied"
}
set misses [dict create]
foreach {rule text} $rules {
    dict set misses $rule 0
}
proc miss {rule message} {
    upvar #0 misses misses
    puts "MISS: $message"
    dict incr misses $rule
}

# A check that stops on an error fails
if {[catch {

if {[catch {read_db $::env(DB)} message]} {
    error "database $::env(DB) not read: $message"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# The bad cases change the database, or the list, here
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

set cluster_cells {
    SDFHx1 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XNOR2x1 1 INVx2 2 BUFx4 1
    BUFx2 1 TIELOx1 1 TIEHIx1 1
}
set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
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
        miss names "$name is named as a spare but not as spare_<column>_<row>_<cell>_<n>"
    }
}
if {[dict size $spares] == 0} {
    error "no spare cells in $::env(DB)"
}

# Spares in use and the inputs that each uses
set in_use [dict create]
if {![info exists ::env(SPARES_IN_USE)] || $::env(SPARES_IN_USE) eq ""} {
    error "no list of spares in use (SPARES_IN_USE)"
}
set list_file $::env(SPARES_IN_USE)
if {[catch {open $list_file} file]} {
    error "list of spares in use not read: $file"
}
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
    }
    set pins [lassign [regexp -all -inline {\S+} $line] name]
    set where "$list_file line $number"
    if {![regexp $name_pattern $name -> prefix type]} {
        miss names "$where: $name is not a spare cell"
        continue
    }
    if {![dict exists $spares $name]} {
        miss names "$where: spare $name is not in the design"
        continue
    }
    if {[dict exists $in_use $name]} {
        miss list "$where: $name is listed twice"
        continue
    }
    if {[string match TIE* $type]} {
        miss names "$where: $name is a tie cell, which is not taken into use"
        continue
    }
    if {[llength $pins] == 0} {
        miss list "$where: $name names no input"
        continue
    }
    set inst [dict get $spares $name]
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }]
    if {$type eq "SDFHx1"} {
        set inputs D
    }
    set good 1
    foreach pin $pins {
        if {$pin ni $inputs || [llength [lsearch -all -exact $pins $pin]] > 1} {
            miss list "$where: $name/$pin is not a usable input, or is named twice (usable: [join $inputs { }])"
            set good 0
        }
    }
    if {$good} {
        dict set in_use $name $pins
    }
}
close $file

# The driver of a net when it is a cell of the given cluster with a master that matches the pattern, else ""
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

# Whether a tie cell, of any cluster or none, drives a net
proc on_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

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

# Loads of a net: input pins and output ports
proc loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}
proc load_name {load} {
    if {[string match *dbBTerm* $load]} {
        return "port [$load getName]"
    }
    return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# A load of a scan output is in the chain when it is a scan input, an output port, or a buffer whose own loads are
# all in the chain: one outside the fabric (a shift-mode hold buffer of the flow) or a spare on the in-use list (a
# hold buffer that the ECO's hold stage put in front of a scan input). An unlisted spare ends the chain, and the
# rule on unlisted spares names it.
proc chain_load {load {depth 0}} {
    if {[string match *dbBTerm* $load]} {
        return 1
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [regexp {^SDF} $master]} {
        return 1
    }
    if {$depth > 50 || ![regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[string match spare_* [$inst getName]] && ![dict exists $::in_use [$inst getName]]} {
        return 0
    }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    set next [loads [lindex $outputs 0]]
    if {[llength $next] == 0} {
        return 0
    }
    foreach load $next {
        if {![chain_load $load [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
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

proc net_name {net} {
    expr {$net eq "NULL" ? "no net" : "net [$net getName]"}
}

# Completeness, placement and dont_touch
foreach prefix [lsort [dict keys $members]] {
    set cells [dict get $members $prefix]
    set names [lmap inst $cells { $inst getName }]
    set expected {}
    dict for {type count} $cluster_cells {
        for {set n 0} {$n < $count} {incr n} {
            lappend expected ${prefix}_${type}_$n
            if {"${prefix}_${type}_$n" ni $names} {
                miss clusters "cluster $prefix incomplete: no ${type}_$n"
            }
        }
    }
    foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        regexp $name_pattern $name -> prefix type
        if {$name ni $expected} {
            miss clusters "cluster $prefix incomplete: $name is not one of its cells"
            continue
        }
        if {![regexp $master_pattern $master -> function fraction drive vt]
            || ![regexp $master_pattern ${type}_ASAP7_75t_L -> type_function] || $function ne $type_function
            || $vt ne "L" || $fraction ne "" || $drive < 1} {
            miss clusters "cluster $prefix incomplete: $name is a $master"
        }
        if {![$inst isPlaced]} {
            miss clusters "cluster $prefix incomplete: $name is not placed"
        } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss fixed "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$type ne "SDFHx1" && ![$inst isDoNotTouch]} {
            miss dont_touch "$name is not dont_touch"
        }
    }
}

# Tie nets: each tie cell drives its own net, which only its cluster's cells load
dict for {name inst} $spares {
    regexp $name_pattern $name -> prefix type
    if {![string match TIE* $type]} {
        continue
    }
    set output [expr {$type eq "TIEHIx1" ? "H" : "L"}]
    set net [[$inst findITerm $output] getNet]
    set tie_net ${prefix}_tie_[expr {$type eq "TIEHIx1" ? "hi" : "lo"}]
    if {$net eq "NULL" || [$net getName] ne $tie_net} {
        miss ties "$name/$output is not on $tie_net ([net_name $net])"
        continue
    }
    if {![$net isDoNotTouch]} {
        miss dont_touch "$tie_net is not dont_touch"
    }
    foreach load [loads $net] {
        if {[string match *dbBTerm* $load] || ![string match ${prefix}_* [[$load getInst] getName]]} {
            miss ties "$tie_net drives [load_name $load], outside its cluster"
        }
    }
}

# Gates: use, ties and outputs
set flops_of [dict create]
set free_by_type [dict create]
set used_by_type [dict create]
dict for {name inst} $spares {
    regexp $name_pattern $name -> prefix type
    if {[string match TIE* $type]} {
        continue
    }
    set listed [dict exists $in_use $name]
    if {$listed} {
        dict incr used_by_type $type
    } else {
        dict incr free_by_type $type
    }

    if {$type eq "SDFHx1"} {
        continue
    }
    set use {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set tied [expr {[cluster_driver $net $prefix {^TIE(HI|LO)}] ne ""}]
            if {!$tied && $net ne "NULL"} {
                lappend use "$pin on [$net getName]"
            }
            if {!$listed} {
                if {!$tied} {
                    miss free_gates "$name/$pin is not tied by its cluster ([net_name $net])"
                }
            } elseif {$pin in [dict get $in_use $name]} {
                if {$net eq "NULL"} {
                    miss listed "$name/$pin is named in the in-use list but is unconnected"
                } elseif {[on_tie $net]} {
                    miss listed "$name/$pin is named in the in-use list but is still on tie net [$net getName]"
                }
            } elseif {!$tied} {
                miss listed "$name/$pin is off its cluster's ties, but the in-use list does not name it\
                    ([net_name $net])"
            }
        } elseif {[$iterm isOutputSignal]} {
            set driven [lmap load [loads $net] { load_name $load }]
            if {[llength $driven]} {
                lappend use "$pin drives [lindex $driven 0]"
                if {!$listed} {
                    miss free_gates "$name/$pin drives [net_name $net]"
                }
            } elseif {$listed} {
                miss listed "$name is on the in-use list, but its output $pin drives nothing"
            }
        }
    }
    if {!$listed && [llength $use]} {
        miss unlisted "$name is in use but not on the in-use list ([join $use {, }])"
    }
}

# Flops: release 2.1's connections, and D and QN by use
dict for {name inst} $spares {
    regexp $name_pattern $name -> prefix type
    if {$type ne "SDFHx1"} {
        continue
    }
    set listed [dict exists $in_use $name]
    set use {}

    set net [[$inst findITerm D] getNet]
    if {[cluster_driver $net $prefix {^TIELO}] eq ""} {
        if {$net ne "NULL" && !$listed} {
            lappend use "D on [$net getName]"
        }
        if {!$listed} {
            miss flops "$name/D is not on the TIELO net of its cluster ([net_name $net])"
        }
    }
    if {$listed} {
        if {$net eq "NULL"} {
            miss listed "$name/D is named in the in-use list but is unconnected"
        } elseif {[on_tie $net]} {
            miss listed "$name/D is named in the in-use list but is still on tie net [$net getName]"
        }
    }

    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![has_driver $clock]} {
        miss flops "$name/CLK is unconnected"
    } else {
        lassign [trace_back $clock] kind source
        if {$kind eq "gate"} {
            miss flops "$name/CLK is behind the clock gate $source"
        } elseif {$kind ne "port" || $source ni $clock_ports} {
            miss flops "$name/CLK reaches no clock port (stops at $source)"
        } elseif {!$listed} {
            dict lappend flops_of $source $inst
        }
    }
    foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![has_driver $net]} {
            miss flops "$name/$pin is unconnected"
        } elseif {$pin eq "SE" && [set source [trace_back $net]] ne {port scan_en}} {
            miss flops "$name/SE reaches no scan_en port (stops at [lindex $source 1])"
        }
    }

    set net [[$inst findITerm QN] getNet]
    set chain 0
    set functional {}
    foreach load [loads $net] {
        if {[chain_load $load]} {
            incr chain
        } else {
            lappend functional [load_name $load]
        }
    }
    if {$chain == 0} {
        miss flops "$name/QN is unconnected or out of its chain ([net_name $net])"
    }
    if {[llength $functional]} {
        lappend use "QN drives [lindex $functional 0]"
    } elseif {$listed} {
        miss listed "$name is on the in-use list, but its QN drives nothing beyond its chain"
    }
    if {!$listed && [llength $use]} {
        miss unlisted "$name is in use but not on the in-use list ([join $use {, }])"
    }
}

# Centres of free cells by type, in squares of the side below
set side [expr {16.2 * $dbu}]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc square_of {x y} {
    upvar #0 side side
    list [expr {int(floor($x / $side))}] [expr {int(floor($y / $side))}]
}
set targets {SDFHx1 "free flop" NAND2x1 "free NAND2x1" BUFx2 "free BUFx2"}
foreach {type label} $targets {
    set squares($type) [dict create]
    dict for {name inst} $spares {
        if {[string match *_${type}_* $name] && ![dict exists $in_use $name]} {
            lassign [centre $inst] x y
            dict lappend squares($type) [square_of $x $y] $name $x $y
        }
    }
}

# The nearest free cell of a type to (x, y): {distance name}, searched ring by ring of squares. A cell in ring r
# lies at least (r - 1) sides away, so the search ends once the nearest found is within r sides.
set die [$block getDieArea]
set rings [expr {int(ceil(max([$die dx], [$die dy]) / $side)) + 2}]
proc nearest {type x y} {
    upvar #0 squares squares side side rings rings
    lassign [square_of $x $y] sx sy
    set best 1e18
    set best_name ""
    for {set ring 0} {$ring <= $rings} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            set steps [expr {abs($dx) == $ring ? [steps_across $ring] : [list -$ring $ring]}]
            foreach dy $steps {
                set key [list [expr {$sx + $dx}] [expr {$sy + $dy}]]
                if {![dict exists $squares($type) $key]} {
                    continue
                }
                foreach {name cx cy} [dict get $squares($type) $key] {
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$distance < $best} {
                        set best $distance
                        set best_name $name
                    }
                }
            }
        }
        if {$best_name ne "" && $best <= $ring * $side} {
            break
        }
    }
    list $best $best_name
}
proc steps_across {ring} {
    set steps {}
    for {set step -$ring} {$step <= $ring} {incr step} {
        lappend steps $step
    }
    return $steps
}

# Largest distance from a placed standard cell's centre to the nearest free cell of each type
foreach {type label} $targets {
    set farthest($type) {-1 "" "" ""}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lassign [centre $inst] x y
    foreach {type label} $targets {
        if {[dict size $squares($type)] == 0} {
            continue
        }
        lassign [nearest $type $x $y] distance spare
        if {$distance > [lindex $farthest($type) 0]} {
            set farthest($type) [list $distance [$inst getName] $spare \
                                     [format "%.2f, %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]]]
        }
    }
}

# Figures
set complete_free 0
dict for {prefix cells} $members {
    if {[llength [lmap inst $cells { expr {[dict exists $in_use [$inst getName]] ? $inst : [continue]} }]] == 0} {
        incr complete_free
    }
}
set flops [llength [lsearch -all -glob [dict keys $spares] *_SDFHx1_*]]
puts "SPARE: [dict size $members] clusters, [dict size $spares] cells, $flops flops, [dict size $in_use] in use,\
      $complete_free clusters with none in use"
set types [lmap type [lsort [dict keys $used_by_type]] { list $type [dict get $used_by_type $type] }]
puts "SPARE: in use by type: [expr {[llength $types] ? [join $types {, }] : "none"}]"
set types [lmap type [lsort [dict keys $free_by_type]] { list $type [dict get $free_by_type $type] }]
puts "SPARE: free by type: [join $types {, }]"
set per_clock [lmap clock $clock_ports {
    list $clock [expr {[dict exists $flops_of $clock] ? [llength [dict get $flops_of $clock]] : 0}]
}]
puts "SPARE: free flops by clock: [join $per_clock {, }]"
foreach {type label} $targets {
    lassign $farthest($type) distance cell spare at
    if {$spare eq ""} {
        puts "SPARE: largest distance to a $label: none is left"
    } else {
        puts [format "SPARE: largest distance to a %s %.3f um, from %s (%s um) to %s" $label \
                  [expr {$distance / $dbu}] $cell $at $spare]
    }
}

} message]} {
    puts "MISS: the check stopped: $message"
    puts "SPARE ECO CHECK: FAIL"
    exit 1
}

# Verdict
set failures 0
foreach {rule text} $rules {
    set count [dict get $misses $rule]
    puts "RULE: $text: [expr {$count == 0 ? "ok" : $count == 1 ? "1 miss" : "$count misses"}]"
    incr failures $count
}
puts "SPARE ECO CHECK: [expr {$failures == 0 ? "PASS" : $failures == 1 ? "FAIL, 1 miss" : "FAIL, $failures misses"}]"
if {$failures > 0} {
    exit 1
}
