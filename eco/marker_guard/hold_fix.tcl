# Hold repair of the metal-only ECO by spare buffers
#
# Every endpoint that the corner sessions list under the margin (hold_endpoints.tcl) gets a chain of free spare
# buffers in front of its pin, the nearest free BUFx2 first and then BUFx4 as needed, one for each STAGE_PS of
# shortfall. The buffers are taken into use by reconnection only, with dont_touch lifted and set again, so no cell
# is added or moved. Writes 5_eco_placed.odb and .def with the touched nets unrouted, eco_nets.txt, the spares in
# use (the ECO's list and the buffers) and a record, in this variant's results folder.

read_db $::env(MARKER_HOLD_DB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set margin $::env(HOLD_MARGIN_PS)
set stage_ps $::env(HOLD_STAGE_PS)
set record [open $results/hold_record.txt w]
proc note {text} {
    puts "HOLD: $text"
    puts $::record $text
}

# Worst slack of each endpoint over the corners and modes, from one list a corner and mode
set lists [split [string trim $::env(HOLD_LISTS)]]
if {[llength $lists] != 6} {
    error "expected six hold lists (SS, TT and FF in both modes), got [llength $lists]: $lists"
}
set worst [dict create]
foreach list $lists {
    if {![file exists $list]} {
        error "hold list $list was not written"
    }
    set in [open $list]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 5} {
            error "unparsed line in $list: $line"
        }
        lassign $line corner mode pin slack setup
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack $corner $mode]
        }
    }
    close $in
}
note "endpoints under $margin ps: [dict size $worst]"

# Spares in use already, which no repair takes
set used [dict create]
set in [open $::env(SPARES_IN_USE)]
set in_use_text [read $in]
close $in
foreach line [split $in_use_text "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
        dict set used [lindex $line 0] 1
    }
}
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_(BUFx2|BUFx4)_\d+$} [$inst getName] -> kind] && ![dict exists $used [$inst getName]]} {
        dict lappend free $kind $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc take_nearest {kind point} {
    lassign $point x y
    set best {}
    set best_distance {}
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no free spare $kind is left for hold repair"
    }
    set list [dict get $::free $kind]
    set index [lsearch -exact $list $best]
    dict set ::free $kind [lreplace $list $index $index]
    return [list $best $best_distance]
}

set touched [dict create]
set taken {}
dict for {pin entry} $worst {
    lassign $entry slack corner mode
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    # Timing reports write an instance's name without the database's escapes of brackets
    # (reference[9].shadow[1] for reference\[9\].shadow\[1\]); try the name as written first
    set inst NULL
    foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            break
        }
    }
    if {$inst eq "NULL"} {
        error "hold endpoint $pin is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        error "hold endpoint $pin has no signal net"
    }
    set stages [expr {int(ceil(($margin - $slack) / $stage_ps))}]
    set point [centre $inst]
    set source $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [take_nearest [expr {$stage == 0 ? "BUFx2" : "BUFx4"}] $point] buffer distance
        regexp {^(spare_\d+_\d+)_} [$buffer getName] -> prefix
        set tie [$block findNet ${prefix}_tie_lo]
        set input [$buffer findITerm A]
        if {[$input getNet] ne $tie} {
            error "[$buffer getName]/A is not on its tie"
        }
        set output_net [odb::dbNet_create $block "[$buffer getName]_hold"]
        $buffer setDoNotTouch 0
        $tie setDoNotTouch 0
        $input disconnect
        $input connect $source
        [$buffer findITerm Y] connect $output_net
        $tie setDoNotTouch 1
        $buffer setDoNotTouch 1
        dict set touched [$tie getName] 1
        dict set touched [$source getName] 1
        dict set touched [$output_net getName] 1
        lappend taken [$buffer getName]
        note [format "%s: %.2f ps at %s %s, stage %d %s %.1f um away" $pin $slack $corner $mode [expr {$stage + 1}] \
                  [$buffer getName] [expr {$distance / 1000.0}]]
        set source $output_net
    }
    if {$stages > 0} {
        $iterm disconnect
        $iterm connect $source
    }
}

set out [open $results/spares_in_use.txt w]
puts -nonewline $out $in_use_text
foreach name $taken {
    puts $out "$name A"
}
close $out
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
note "spare buffers taken: [llength $taken], nets touched: [dict size $touched]"
close $record

write_db $results/5_eco_placed.odb
write_def $results/5_eco_placed.def
