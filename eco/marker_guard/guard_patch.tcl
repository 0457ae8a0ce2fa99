# Metal-only ECO marker_guard on release 2.1's final database: the guard of each lane in spare cells
#
# Every cell of the guard netlist takes the free spare of its type nearest the centroid of the pins that it connects.
# Spares keep their names and places and no cell is added, removed or moved. A used spare flop keeps its clock, scan
# enable, scan input and scan output, so the chains keep their order and length. Writes 5_eco_placed.odb and .def, in
# which the touched nets have no wires, the nets to route (eco_nets.txt), the spares in use (spares_in_use.txt) and a
# record of the choice (eco_record.txt), all in this variant's results folder.

source eco/marker_guard/join.tcl
read_db $::env(MARKER_START_DB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set record [open $results/eco_record.txt w]
proc note {text} {
    puts "ECO: $text"
    puts $::record $text
}

# Guard netlist: cells in order, each with its type and pin connections
set in [open $::env(MARKER_NETLIST)]
set text [read $in]
close $in
set cells {}
foreach {line kind name pins} [regexp -all -inline {\n\s*(\w+)_ASAP7_75t_L\s+(\w+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        lappend connections $pin [string trim $net]
    }
    lappend cells [list $name $kind $connections]
}
if {[llength $cells] == 0} {
    error "no cells read from $::env(MARKER_NETLIST)"
}
note "guard netlist: [llength $cells] cells a lane"

# The clock port behind a clock pin, through the tree's buffers and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set next {}
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Free spares by type: every cell named spare_* but the ties, and of the flops only those on core_clk, the lanes'
# match registers' clock
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_(\w+)_\d+$} [$inst getName] -> kind] && ![string match TIE* $kind]} {
        if {$kind eq "SDFHx1" && [clock_root [$inst findITerm CLK]] ne "core_clk"} {
            continue
        }
        dict lappend free $kind $inst
    }
}
dict for {kind insts} $free {
    note "free spares $kind: [llength $insts]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_point {name} {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "instance $inst_name of the join is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "pin $name of the join is not in the database"
    }
    return [list $iterm [centre $inst]]
}

# Ports of the guard in each lane: the nets of release 2.1 that it reads, and the pins that stand for them
set lanes {0 1 2 3}
foreach lane $lanes {
    foreach {port setting} {rst reset_pin pop_enable enable_pin pop_term pop_term_pin} {
        lassign [pin_point [format [set guard::$setting] $lane]] iterm point
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pin [format [set guard::$setting] $lane] has no net"
        }
        dict set port_net $lane $port $net
        dict set anchor $lane $port $point
    }
    dict set join_iterm $lane [lindex [pin_point [format $guard::pop_term_pin $lane]] 0]
}

# A cell's point: the centroid of the placed cells and pins on its nets. Nets of the guard join the cells that
# share them, and each port net the pin of the join that stands for it.
proc cell_point {lane cell} {
    lassign $cell name kind connections
    set xs 0
    set ys 0
    set count 0
    dict for {pin net} $connections {
        if {$net in {clk scan_en} || [string match scan_in* $net] || $net eq "1'b1"} {
            continue
        }
        set points {}
        if {[dict exists $::anchor $lane $net]} {
            lappend points [dict get $::anchor $lane $net]
        }
        foreach other $::cells {
            set other_name [lindex $other 0]
            if {$other_name ne $name && [dict exists $::chosen $lane $other_name]
                && $net in [dict values [lindex $other 2]]} {
                lappend points [centre [dict get $::chosen $lane $other_name]]
            }
        }
        foreach point $points {
            incr xs [lindex $point 0]
            incr ys [lindex $point 1]
            incr count
        }
    }
    if {$count == 0} {
        # Nothing placed yet: the centroid of the lane's join
        foreach port {rst pop_enable pop_term} {
            lassign [dict get $::anchor $lane $port] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc distance {point inst} {
    lassign $point x y
    lassign [centre $inst] cx cy
    return [expr {abs($x - $cx) + abs($y - $cy)}]
}

proc nearest {kind point} {
    set best {}
    set best_distance {}
    foreach inst [dict get $::free $kind] {
        set d [distance $point $inst]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no free spare $kind is left"
    }
    return $best
}

proc take {kind inst} {
    set list [dict get $::free $kind]
    set index [lsearch -exact $list $inst]
    dict set ::free $kind [lreplace $list $index $index]
}

proc give_back {kind inst} {
    dict lappend ::free $kind $inst
}

# First choice, cell by cell, the lanes in turn so that none takes all the nearest spares
set chosen [dict create]
foreach cell $cells {
    lassign $cell name kind
    foreach lane $lanes {
        set inst [nearest $kind [cell_point $lane $cell]]
        take $kind $inst
        dict set chosen $lane $name $inst
    }
}

# Then each cell again, with every other cell placed, until no choice moves
for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach cell $cells {
        lassign $cell name kind
        foreach lane $lanes {
            set current [dict get $chosen $lane $name]
            give_back $kind $current
            set point [cell_point $lane $cell]
            set inst [nearest $kind $point]
            if {$inst ne $current && [distance $point $inst] < [distance $point $current]} {
                incr moved
            } else {
                set inst $current
            }
            take $kind $inst
            dict set chosen $lane $name $inst
        }
    }
    note "choice pass $pass: $moved cells moved to nearer spares"
    if {$moved == 0} {
        break
    }
}
if {$moved != 0} {
    error "the spare choice did not settle in 10 passes"
}

# Touched nets lose their wires and are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# A pin to a net, with dont_touch lifted on the net that it leaves and set again
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    set held {}
    foreach n [list $old $net] {
        if {$n ne "NULL" && [$n isDoNotTouch]} {
            $n setDoNotTouch 0
            lappend held $n
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach n $held {
        $n setDoNotTouch 1
    }
}

proc tie_net {inst level} {
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
    set net [$::block findNet ${prefix}_tie_$level]
    if {$net eq "NULL"} {
        error "no tie net ${prefix}_tie_$level for [$inst getName]"
    }
    return $net
}

set in_use [open $results/spares_in_use.txt w]
puts $in_use "# Spares in use by the metal-only ECO marker_guard, with the inputs that it uses"
set new_nets 0
foreach lane $lanes {
    set nets [dict create]
    # Port nets of release 2.1
    foreach port {rst pop_enable pop_term} {
        dict set nets $port [dict get $port_net $lane $port]
    }
    # The used flops' outputs are their chain nets, which the guard taps
    foreach cell $cells {
        lassign $cell name kind connections
        if {$kind eq "SDFHx1"} {
            set inst [dict get $chosen $lane $name]
            set qn [[$inst findITerm QN] getNet]
            if {$qn eq "NULL"} {
                error "spare flop [$inst getName] has no scan output net"
            }
            dict set nets [dict get $connections QN] $qn
        }
    }
    # Every other net of the guard is new
    foreach cell $cells {
        lassign $cell name kind connections
        dict for {pin net} $connections {
            if {$net in {clk scan_en 1'b1} || [string match scan_in* $net] || [dict exists $nets $net]} {
                continue
            }
            set new_name "u_deskew$lane/guard_[string map {[ "" ] ""} $net]"
            if {[$block findNet $new_name] ne "NULL"} {
                error "net $new_name is already in the database"
            }
            dict set nets $net [odb::dbNet_create $block $new_name]
            incr new_nets
        }
    }

    foreach cell $cells {
        lassign $cell name kind connections
        set inst [dict get $chosen $lane $name]
        set keep_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set used {}
        dict for {pin net} $connections {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "[$inst getName] has no pin $pin"
            }
            if {$kind eq "SDFHx1" && $pin in {CLK SE SI QN}} {
                continue
            }
            if {$net eq "1'b1"} {
                # A constant input stays on its cluster's high tie
                move_pin $iterm [tie_net $inst hi]
                continue
            }
            move_pin $iterm [dict get $nets $net]
            if {[$iterm isInputSignal]} {
                lappend used $pin
            }
        }
        $inst setDoNotTouch $keep_touch
        puts $in_use "[$inst getName] $used"
        set point [cell_point $lane $cell]
        note [format "lane %d %-18s %-8s %-28s %5.1f um from its pins" $lane $name $kind [$inst getName] \
                  [expr {[distance $point $inst] / 1000.0}]]
    }

    # The match register's pop term now comes through the guard
    move_pin [dict get $join_iterm $lane] [dict get $nets pop_term_gated]
}
close $in_use

set out [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    puts $out $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $out
set out [open $results/eco_new_cells.txt w]
close $out
note "nets touched: [dict size $touched] ($new_nets new)"
note "spares in use: [expr {[llength $cells] * [llength $lanes]}]"
close $record

write_db $results/5_eco_placed.odb
write_def $results/5_eco_placed.def
