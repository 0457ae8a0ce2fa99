# A netlist whose AHB request toggle has lost its reset

set db [ord::get_db]
set block [ord::get_db_block]

# 1 or 0 when the net follows hresetn through buffers and inverters, else empty
proc reset_level {net} {
    set level 1
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "hresetn"} {
                return $level
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set level [expr {1 - $level}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_ahb/request_toggle$*}]
if {[llength $flops] != 1} {
    error "expected one request toggle flop, found [llength $flops]"
}
set flop [$block findInst [lindex $flops 0]]

# Gates whose output feeds the toggle alone, from its D pin back
set cut {}
set nets [list [[$flop findITerm D] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
    }
    set gate [$driver getInst]
    if {[regexp {^(SDF|DFF|ICG)} [[$gate getMaster] getName]]} {
        continue
    }
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set level [reset_level [$iterm getNet]]
        if {$level ne ""} {
            lappend cut [list $iterm $level]
        } else {
            lappend nets [$iterm getNet]
        }
    }
}
if {[llength $cut] == 0} {
    error "hresetn reaches no gate of its own in front of [$flop getName]"
}

# Those hresetn pins tied to their level out of reset
set tie_net(1) [odb::dbNet_create $block fourstate_case_high]
set tie_net(0) [odb::dbNet_create $block fourstate_case_low]
[[odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] fourstate_case_tiehi] findITerm H] connect $tie_net(1)
[[odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fourstate_case_tielo] findITerm L] connect $tie_net(0)

foreach pair $cut {
    lassign $pair iterm level
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $tie_net($level)
    puts "[$flop getName]: $pin tied to $level in place of hresetn"
}
