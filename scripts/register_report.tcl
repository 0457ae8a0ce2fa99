# Register groups by how their clock is gated, with enable duty and clock-pin power from a power breakdown

proc fail {message} {
    puts "REGISTERS FAIL: $message"
    exit 1
}

foreach name {DB WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set work $::env(WORK)
foreach file [list $::env(DB) $work/instances.tsv $work/activity.tsv] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
read_db $::env(DB)
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Breakdown per instance
set table [open $work/instances.tsv]
set header [gets $table]
if {[lrange [split $header "\t"] 0 2] ne {instance cell kind}} {
    fail "unexpected header in $work/instances.tsv"
}
set kind [dict create]
set clock_pin_w [dict create]
set internal_w [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 11} {
        fail "unparsed line in $work/instances.tsv: $line"
    }
    set name [plain [lindex $fields 0]]
    dict set kind $name [lindex $fields 2]
    dict set internal_w $name [lindex $fields 5]
    dict set clock_pin_w $name [lindex $fields 9]
}
close $table

# Activity of the pins that the report reads
set activity [dict create]
set table [open $work/activity.tsv]
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] instance pin density duty
    dict set activity "$instance/$pin" [list $density $duty]
}
close $table

proc pin_activity {iterm} {
    set key "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {![dict exists $::activity $key]} {
        fail "no activity for $key"
    }
    return [dict get $::activity $key]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# The clock gate behind a net, through the tree's buffers and inverters
proc gate_of {net} {
    set name [$net getName]
    if {[dict exists $::gate_memo $name]} {
        return [dict get $::gate_memo $name]
    }
    set gate NULL
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    set gate [gate_of [$iterm getNet]]
                }
            }
        }
    }
    dict set ::gate_memo $name $gate
    return $gate
}
set gate_memo [dict create]

# Nets within two cells before a register's D pin
proc cone_of {iterm} {
    set nets {}
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $frontier {
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $nets]
}

# Registers by class and group
set registers 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $kind $name] || [dict get $kind $name] ne "register"} {
        continue
    }
    incr registers
    set clock [$inst findITerm CLK]
    set data [$inst findITerm D]
    if {$clock eq "NULL" || $data eq "NULL"} {
        fail "$name has no CLK or D pin"
    }
    set gate [gate_of [$clock getNet]]
    # Group: the name without its last index and synthesis suffix
    regsub {\$_.*$} $name {} stem
    regsub {\[[0-9]+\]$} $stem {} stem
    if {$gate ne "NULL"} {
        set class gated
        set group [plain [$gate getName]]
        regsub {/u_icg$} $group {} group
    } elseif {[regexp {\$_S?DFFC?E_} $name]} {
        set class enable_mux
        set group $stem
    } else {
        set class always
        set group $stem
    }
    lassign [pin_activity $clock] clock_density
    dict lappend members [list $class $group] [list $name $inst $gate $clock_density]
}
if {$registers == 0} {
    fail "no registers in $work/instances.tsv"
}

# Enable of each group: the clock gate's ENA, or the net common to every load mux of the group with the most loads
set rows {}
dict for {key list} $members {
    lassign $key class group
    set flops [llength $list]
    set clock_w 0.0
    set clock_density 0.0
    foreach member $list {
        set clock_w [expr {$clock_w + [dict get $clock_pin_w [lindex $member 0]]}]
        set clock_density [expr {$clock_density + [lindex $member 3]}]
    }
    set clock_mhz [expr {$clock_density / $flops / 2e6}]
    set enable_net -
    set duty -
    if {$class eq "gated"} {
        set gate [lindex $list 0 2]
        set enable [$gate findITerm ENA]
        set enable_net [[$enable getNet] getName]
        set duty [format %.3f [lindex [pin_activity $enable] 1]]
    } elseif {$class eq "enable_mux"} {
        set common {}
        set own {}
        foreach member $list {
            set inst [lindex $member 1]
            lappend own [[$inst findITerm QN] getNet]
            set cone [cone_of [$inst findITerm D]]
            set common [expr {$common eq {} ? $cone : [lmap net $common {expr {$net in $cone ? $net : [continue]}}]}]
        }
        set best NULL
        set best_loads 0
        foreach net $common {
            if {$net in $own || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set loads [llength [$net getITerms]]
            if {$loads > $best_loads} {
                set best $net
                set best_loads $loads
            }
        }
        if {$best ne "NULL" && [driver_of $best] ne "NULL"} {
            set enable_net [$best getName]
            set duty [format %.3f [lindex [pin_activity [driver_of $best]] 1]]
        }
    }
    lappend rows [list $class $group $flops $duty $clock_mhz [expr {$clock_w * 1e3}] $enable_net]
}

# Groups that repeat per lane, bank or slot are summed, with their duty weighted by flops
proc collapse {rows} {
    set merged [dict create]
    foreach row $rows {
        lassign $row class group flops duty clock_mhz clock_mw enable_net
        set key [list $class [regsub -all {[0-9]+} $group N]]
        if {![dict exists $merged $key]} {
            dict set merged $key [list 0 0.0 0 0.0 0.0 $enable_net 0]
        }
        lassign [dict get $merged $key] sum_flops duty_sum duty_flops mhz_sum mw_sum example groups
        incr sum_flops $flops
        if {$duty ne "-"} {
            set duty_sum [expr {$duty_sum + $duty * $flops}]
            incr duty_flops $flops
        }
        set mhz_sum [expr {$mhz_sum + $clock_mhz * $flops}]
        set mw_sum [expr {$mw_sum + $clock_mw}]
        dict set merged $key [list $sum_flops $duty_sum $duty_flops $mhz_sum $mw_sum $example [incr groups]]
    }
    set out {}
    dict for {key values} $merged {
        lassign $values sum_flops duty_sum duty_flops mhz_sum mw_sum example groups
        set duty [expr {$duty_flops > 0 ? [format %.3f [expr {$duty_sum / $duty_flops}]] : "-"}]
        lappend out [list {*}$key $sum_flops $duty [expr {$mhz_sum / $sum_flops}] $mw_sum $example $groups]
    }
    return $out
}

# Report
set report [open $work/registers.txt w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "REGISTERS database $::env(DB)"
say "REGISTERS breakdown $work/instances.tsv"
say "REGISTERS note duty is the fraction of the run with the enable high: the clock gate's ENA, or for enable_mux the net common to every D cone of the group with the most loads, found by search, whose polarity may be the inverse of the load condition"
say "REGISTERS note clock_mhz is the mean clock-pin rise rate in the run, clock_mw the clock-pin power from the breakdown"
say [format "%-11s %-46s %6s %6s %7s %9s %9s  %s" class group copies flops duty clock_mhz clock_mw enable_net]
foreach class {gated enable_mux always} {
    set class_flops 0
    set class_w 0.0
    foreach row [lsort -index 1 [lsearch -all -inline -index 0 [collapse $rows] $class]] {
        lassign $row - group flops duty clock_mhz clock_mw enable_net copies
        say [format "%-11s %-46s %6d %6d %7s %9.1f %9.4f  %s" $class $group $copies $flops $duty $clock_mhz \
            $clock_mw $enable_net]
        incr class_flops $flops
        set class_w [expr {$class_w + $clock_mw}]
    }
    say [format "REGISTERS class %s flops %d clock_pin_mw %.3f" $class $class_flops $class_w]
}

# Gated-clock evidence: another analysis's internal power of SDFHx1 flops against their clock's activity here
if {[info exists ::env(COMPARE_TSV)] && $::env(COMPARE_TSV) ne ""} {
    set compare [open $::env(COMPARE_TSV)]
    gets $compare
    set their [dict create]
    while {[gets $compare line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != 6} {
            fail "unparsed line in $::env(COMPARE_TSV): $line"
        }
        dict set their [plain [lindex $fields 0]] [lrange $fields 1 2]
    }
    close $compare
    set sums [dict create]
    dict for {key list} $members {
        lassign $key class group
        set row [lsearch -exact -inline -index 1 [lsearch -exact -all -inline -index 0 $rows $class] $group]
        set duty [lindex $row 3]
        set collapsed [list $class [regsub -all {[0-9]+} $group N]]
        if {![dict exists $sums $collapsed]} {
            dict set sums $collapsed [list 0 0.0 0.0 0.0 0.0 0]
        }
        lassign [dict get $sums $collapsed] count their_sum our_sum density_sum duty_sum duty_count
        foreach member $list {
            set name [lindex $member 0]
            if {![dict exists $their $name]} {
                fail "$name is not in $::env(COMPARE_TSV)"
            }
            lassign [dict get $their $name] cell their_internal
            if {$cell ne "SDFHx1_ASAP7_75t_L"} {
                continue
            }
            incr count
            set their_sum [expr {$their_sum + $their_internal}]
            set our_sum [expr {$our_sum + [dict get $internal_w $name]}]
            set density_sum [expr {$density_sum + [lindex $member 3]}]
            if {$duty ne "-"} {
                set duty_sum [expr {$duty_sum + $duty}]
                incr duty_count
            }
        }
        dict set sums $collapsed [list $count $their_sum $our_sum $density_sum $duty_sum $duty_count]
    }
    set evidence {}
    dict for {key values} $sums {
        lassign $key class group
        lassign $values count their_sum our_sum density_sum duty_sum duty_count
        if {$count == 0} {
            continue
        }
        set duty [expr {$duty_count > 0 ? [format %.3f [expr {$duty_sum / $duty_count}]] : "-"}]
        set line [format "%-11s %-46s %6d %7s %9.1f %12.3f %12.3f" $class $group $count $duty \
            [expr {$density_sum / $count / 2e6}] [expr {$their_sum / $count * 1e6}] [expr {$our_sum / $count * 1e6}]]
        lappend evidence [list [expr {$density_sum / $count}] $line]
    }
    say [format "EVIDENCE %-11s %-46s %6s %7s %9s %12s %12s" class group flops duty clock_mhz their_int_uw our_int_uw]
    foreach entry [lsort -real -index 0 $evidence] {
        say "EVIDENCE [lindex $entry 1]"
    }
}
say "REGISTERS PASS"
close $report
