# Power of a database at SS with the workload's activity, by group, component, unit and Vt

proc fail {message} {
    puts "POWER FAIL: $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

set db [need_env DB]
set activity [need_env ACTIVITY]
set work [need_env WORK]
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "power_top/tb/dut"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $db $activity constraints/func.sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$spef ne "" && ![file readable $spef]} {
    fail "cannot read $spef"
}
file mkdir $work

# SRAM power beyond the macro views, per macro instance (Kearsarge-RX specification, section Targets)
set sram_estimate_w [dict create fakeram7_256x32 2.0e-3 fakeram_256x64 3.0e-3]

# SS Liberty of every flavour, and the two SRAM views
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_2*]
        if {[llength $found] != 1} {
            fail "expected one SS library for $family $vt, found [llength $found]"
        }
        lappend libraries {*}$found
    }
}
lappend libraries $nldm/fakeram7_256x32.lib $nldm/fakeram_256x64.lib
foreach library $libraries {
    read_liberty $library
}

# Design and constraints; every stage that this runs on is past the tree
read_db $db
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Parasitics: extracted, else estimated from placement
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Activity of every pin from the gate-level run
set activity_table $work/activity.tsv
if {[catch {exec python3 scripts/power_saif.py $activity $scope $activity_table} message]} {
    fail "activity table: $message"
}
puts $message
set pins_of [dict create]
foreach inst [get_cells *] {
    dict set pins_of [string map {\\ {}} [[sta::sta_to_db_inst $inst] getName]] $inst
}
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [sta::get_port_pin $port]
}
set table [open $activity_table]
set set_pins 0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] instance name density duty
    if {$instance eq ""} {
        if {[dict exists $ports $name]} {
            sta::set_power_pin_activity [dict get $ports $name] $density $duty
            incr set_pins
        }
        continue
    }
    if {![dict exists $pins_of $instance]} {
        fail "activity for $instance, which the database does not hold"
    }
    set pins [dict get $pins_of $instance]
    if {[llength $pins] == 1} {
        set by_name [dict create]
        foreach pin [get_pins -of_objects $pins] {
            dict set by_name [get_property $pin lib_pin_name] $pin
        }
        dict set pins_of $instance [list $pins $by_name]
        set pins [dict get $pins_of $instance]
    }
    set by_name [lindex $pins 1]
    # Cell models have internal nets of their own beside the pins
    if {[dict exists $by_name $name]} {
        sta::set_power_pin_activity [dict get $by_name $name] $density $duty
        incr set_pins
    }
}
close $table
puts "POWER activity_pins $set_pins"
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(saif|vcd|input)\s+([0-9]+)\s*$} $line -> origin count]} {
        incr annotated $count
    } elseif {[regexp {^\s*unannotated\s+([0-9]+)\s*$} $line -> count]} {
        set unannotated $count
    } elseif {[string trim $line] ne ""} {
        fail "unparsed annotation line: $line"
    }
}
if {$unannotated < 0 || $annotated == 0} {
    fail "no annotation count in: $annotation"
}
set pins [expr {$annotated + $unannotated}]
set annotated_share [expr {100.0 * $annotated / $pins}]
puts [format "POWER annotated_pct %.2f of %d pins" $annotated_share $pins]
# Sign-off asks for 95% and reads 100% on release 2.2. A lower share here means a name or scope mismatch.
if {$annotated_share < 99.0} {
    fail [format "only %.2f%% of pins have activity from %s" $annotated_share $activity]
}

# Nets of the clock network, as the tree builder marked them
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
if {[dict size $clock_nets] == 0} {
    fail "no net of the database is marked as a clock net"
}

# Instances by kind
set scene [sta::cmd_scene]
set instances {}
set kind [dict create]
set master_of [dict create]
set power_of [dict create]
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set master [[$db_inst getMaster] getName]
    lappend instances $name
    dict set master_of $name $master
    dict set power_of $name [sta::instance_power $inst $scene]

    set drives_clock 0
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [dict exists $clock_nets [$net getName]]} {
            set drives_clock 1
        }
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        set this physical
    } elseif {[string match spare_* $name]} {
        set this spare
    } elseif {[dict exists $sram_estimate_w $master]} {
        set this sram
    } elseif {[regexp {^ICG} $master]} {
        set this clock_gate
    } elseif {[[$db_inst getMaster] isSequential]} {
        set this register
    } elseif {[regexp {(^|/)hold[0-9]+$} $name] && [regexp {^BUF} $master]} {
        set this hold
    } elseif {$drives_clock} {
        set this tree
    } else {
        set this logic
    }
    dict set kind $name $this
}
puts "POWER instances [llength $instances]"

# Clock-pin power of the registers and SRAMs. The other pins of these cells get no transitions, with their duty
# kept so that the state-dependent tables still weigh the same, and what remains internal is the clock pin's.
# Every duty is read before the first change, since each change makes the next query propagate again.
set split_cells {}
set quiet_pins {}
foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[dict get $kind $name] ni {register sram}} {
        continue
    }
    lappend split_cells $inst
    set clock_pins 0
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        if {[get_property $pin is_clock]} {
            incr clock_pins
            continue
        }
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "constant"} {
            lappend quiet_pins $pin $duty
        }
    }
    if {$clock_pins != 1} {
        fail "$name has $clock_pins clock pins"
    }
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_pin_of [dict create]
foreach inst $split_cells {
    set name [[sta::sta_to_db_inst $inst] getName]
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    set internal [lindex [dict get $power_of $name] 0]
    if {$clock_internal > $internal * 1.0001 + 1e-12} {
        fail "$name: clock-pin power [mw $clock_internal] mW is above its internal power [mw $internal] mW"
    }
    dict set clock_pin_of $name $clock_internal
}

# Unit from the instance name: its first level, or for a tree buffer of a gated clock the unit in its name.
# Cells that the flow placed at the top (tree, hold, port and repair buffers) stay in top.
proc unit_of {name} {
    if {[string match spare_* $name]} {
        return spares
    }
    set first [lindex [split $name /] 0]
    if {[regexp {^clkbuf_[0-9_]+(?:f_|leaf_)?(u_[A-Za-z_0-9]+)$} $first -> unit]} {
        return $unit
    }
    if {[string first / $name] > 0 && [string match u_* $first]} {
        return $first
    }
    return top
}

proc vt_of {master} {
    if {[regexp {^fakeram} $master]} {
        return macro
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> suffix]} {
        fail "no Vt in cell name $master"
    }
    return [dict get {L LVT SL SLVT R RVT} $suffix]
}

# Totals
set group_names {sram_clock_pins sram_estimates sram_other clock_tree_buffers clock_gates_and_wires
                 register_clock_pins register_data combinational_logic hold_buffers spare_cells physical_cells}
foreach group $group_names {
    set group_w($group) 0.0
    set group_cells($group) 0
}
foreach component {internal switching leakage sram_estimate} {
    set component_w($component) 0.0
}
set total_w 0.0
set table [open $work/instances.tsv w]
puts $table "instance\tcell\tkind\tunit\tvt\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\testimate_w"
foreach name $instances {
    set master [dict get $master_of $name]
    set this [dict get $kind $name]
    lassign [dict get $power_of $name] internal switching leakage total
    set unit [unit_of $name]
    set vt [vt_of $master]
    set clock_pin 0.0
    set estimate 0.0
    set shares {}
    switch $this {
        sram {
            set clock_pin [dict get $clock_pin_of $name]
            set estimate [dict get $sram_estimate_w $master]
            lappend shares sram_clock_pins $clock_pin sram_estimates $estimate \
                sram_other [expr {$total - $clock_pin}]
        }
        register {
            set clock_pin [dict get $clock_pin_of $name]
            lappend shares register_clock_pins $clock_pin register_data [expr {$total - $clock_pin}]
        }
        tree {
            # The tree buffer's switching power is the clock wires that it drives
            lappend shares clock_tree_buffers [expr {$internal + $leakage}] clock_gates_and_wires $switching
        }
        clock_gate {
            lappend shares clock_gates_and_wires $total
        }
        hold {
            lappend shares hold_buffers $total
        }
        spare {
            lappend shares spare_cells $total
        }
        physical {
            lappend shares physical_cells $total
        }
        logic {
            lappend shares combinational_logic $total
        }
    }
    foreach {group watts} $shares {
        set group_w($group) [expr {$group_w($group) + $watts}]
        incr group_cells($group)
    }
    set all [expr {$total + $estimate}]
    set component_w(internal) [expr {$component_w(internal) + $internal}]
    set component_w(switching) [expr {$component_w(switching) + $switching}]
    set component_w(leakage) [expr {$component_w(leakage) + $leakage}]
    set component_w(sram_estimate) [expr {$component_w(sram_estimate) + $estimate}]
    if {![info exists unit_w($unit)]} {
        set unit_w($unit) 0.0
        set unit_cells($unit) 0
    }
    set unit_w($unit) [expr {$unit_w($unit) + $all}]
    incr unit_cells($unit)
    if {![info exists vt_w($vt)]} {
        set vt_w($vt) 0.0
        set vt_cells($vt) 0
    }
    set vt_w($vt) [expr {$vt_w($vt) + $all}]
    incr vt_cells($vt)
    set total_w [expr {$total_w + $all}]
    puts $table [join [list $name $master $this $unit $vt $internal $switching $leakage $total $clock_pin $estimate] "\t"]
}
close $table

# Every view must add up to the total
proc check_sum {view values} {
    set sum 0.0
    foreach watts $values {
        set sum [expr {$sum + $watts}]
    }
    if {abs($sum - $::total_w) > 1e-9} {
        fail "$view adds up to [mw $sum] mW against a total of [mw $::total_w] mW"
    }
}
check_sum group [lmap group $group_names {set group_w($group)}]
check_sum component [lmap component [array names component_w] {set component_w($component)}]
check_sum unit [lmap unit [array names unit_w] {set unit_w($unit)}]
check_sum vt [lmap vt [array names vt_w] {expr {$vt_w($vt)}}]
foreach group {sram_clock_pins sram_estimates clock_tree_buffers clock_gates_and_wires register_clock_pins
               register_data combinational_logic} {
    if {$group_w($group) <= 0.0} {
        fail "group $group comes to [mw $group_w($group)] mW over $group_cells($group) cells"
    }
}

# Report
set report [open $work/breakdown.txt w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "POWER database $db"
say "POWER parasitics $parasitics"
say "POWER activity $activity scope $scope"
say "POWER corner SS (asap7sc7p5t LVT, SLVT, RVT SS NLDM; fakeram7_256x32, fakeram_256x64 views)"
say [format "POWER annotated_pct %.2f of %d pins" $annotated_share $pins]
say "POWER note the SRAM groups are estimates: the macro views are abstract and typical only, and sram_estimates adds the specification's 2 mW per 256x32 and 3 mW per 256x64"
say "POWER note unit top holds the cells that the flow placed at the top level (tree, hold, port and repair buffers)"
say "POWER total [mw $total_w] mW (SRAM estimates included)"
say "POWER total_without_sram_estimates [mw [expr {$total_w - $component_w(sram_estimate)}]] mW"
foreach group $group_names {
    say "POWER group $group [mw $group_w($group)] mW cells $group_cells($group)"
}
foreach component {internal switching leakage sram_estimate} {
    say "POWER component $component [mw $component_w($component)] mW"
}
foreach unit [lsort [array names unit_w]] {
    say "POWER unit $unit [mw $unit_w($unit)] mW cells $unit_cells($unit)"
}
foreach vt [lsort [array names vt_w]] {
    say "POWER vt $vt [mw $vt_w($vt)] mW cells $vt_cells($vt)"
}

# Instance by instance against another analysis of the same database, such as sign-off's
if {[info exists ::env(COMPARE_TSV)] && $::env(COMPARE_TSV) ne ""} {
    set compare [open $::env(COMPARE_TSV)]
    set header [gets $compare]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "unexpected header in $::env(COMPARE_TSV): $header"
    }
    set their [dict create]
    while {[gets $compare line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != 6} {
            fail "unparsed line in $::env(COMPARE_TSV): $line"
        }
        dict set their [string map {\\ {}} [lindex $fields 0]] [lrange $fields 1 end]
    }
    close $compare
    set matched 0
    set only_ours 0
    set their_sum 0.0
    foreach name $instances {
        set key [string map {\\ {}} $name]
        set ours [lindex [dict get $power_of $name] 3]
        if {![dict exists $their $key]} {
            incr only_ours
            set difference($name) $ours
            continue
        }
        incr matched
        lassign [dict get $their $key] cell their_internal their_switching their_leakage their_total
        set their_sum [expr {$their_sum + $their_total}]
        set difference($name) [expr {$ours - $their_total}]
        dict unset their $key
    }
    set only_theirs [dict size $their]
    say "POWER compare matched $matched only_ours $only_ours only_theirs $only_theirs"
    say "POWER compare their_cells [mw $their_sum] mW"
    foreach name [array names difference] {
        set this [dict get $kind $name]
        set cell [dict get $master_of $name]
        if {![info exists kind_difference($this)]} {
            set kind_difference($this) 0.0
        }
        if {![info exists cell_difference($cell)]} {
            set cell_difference($cell) 0.0
        }
        set kind_difference($this) [expr {$kind_difference($this) + $difference($name)}]
        set cell_difference($cell) [expr {$cell_difference($cell) + $difference($name)}]
    }
    foreach this [lsort [array names kind_difference]] {
        say "POWER compare kind $this [format %+.4f [expr {$kind_difference($this) * 1e3}]] mW"
    }
    set cells_by_size [lsort -real -decreasing -index 1 [lmap cell [array names cell_difference] {
        list $cell [expr {abs($cell_difference($cell))}]
    }]]
    foreach entry [lrange $cells_by_size 0 9] {
        set cell [lindex $entry 0]
        say "POWER compare cell $cell [format %+.4f [expr {$cell_difference($cell) * 1e3}]] mW"
    }
    set names_by_size [lsort -real -decreasing -index 1 [lmap name [array names difference] {
        list $name [expr {abs($difference($name))}]
    }]]
    foreach entry [lrange $names_by_size 0 9] {
        set name [lindex $entry 0]
        say "POWER compare instance $name [dict get $master_of $name] [format %+.5f [expr {$difference($name) * 1e3}]] mW"
    }
}

# Agreement with an expected total, such as sign-off's figure for the same database
if {[info exists ::env(EXPECT_MW)] && $::env(EXPECT_MW) ne ""} {
    set tolerance [expr {[info exists ::env(TOLERANCE_MW)] ? $::env(TOLERANCE_MW) : 0.5}]
    set miss [expr {$total_w * 1e3 - $::env(EXPECT_MW)}]
    say [format "POWER against %.3f mW: %+.3f mW (tolerance %.3f mW)" $::env(EXPECT_MW) $miss $tolerance]
    if {abs($miss) > $tolerance} {
        close $report
        fail [format "total %s mW misses %.3f mW by %+.3f mW" [mw $total_w] $::env(EXPECT_MW) $miss]
    }
}
say "POWER PASS"
close $report
