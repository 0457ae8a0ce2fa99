# The netlist without its free spare cells, for the checks that judge only the function

set block [ord::get_db_block]
set name_pattern {^(spare_[0-9]+_[0-9]+)_([A-Za-z0-9]+)_([0-9]+)$}

# Spares of the fabric
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $name_pattern $name]} {
        dict set spares $name $inst
    } elseif {[string match spare_* $name]} {
        error "$name is named as a spare but not as spare_<column>_<row>_<cell>_<n>"
    }
}
if {[dict size $spares] == 0} {
    error "no spare cells in the database"
}

# Spares in use and the inputs that each uses
if {![info exists ::env(SPARES_IN_USE)] || $::env(SPARES_IN_USE) eq ""} {
    error "no list of spares in use (SPARES_IN_USE)"
}
set in_use [dict create]
set file [open $::env(SPARES_IN_USE)]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
    }
    set pins [lassign [regexp -all -inline {\S+} $line] name]
    set where "$::env(SPARES_IN_USE) line $number"
    if {![dict exists $spares $name] || [string match *_TIE* $name]} {
        error "$where: $name is not a spare gate or flop of the design"
    }
    if {[dict exists $in_use $name] || [llength $pins] == 0} {
        error "$where: $name is listed twice or names no input"
    }
    set inst [dict get $spares $name]
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || ([string match *_SDFHx1_* $name] && $pin ne "D")} {
            error "$where: $name/$pin is not an input that the change can use"
        }
    }
    dict set in_use $name $pins
}
close $file

# The cluster of a tie net that drives a pin, else ""
proc tie_cluster {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(spare_[0-9]+_[0-9]+)_tie_(lo|hi)$} [$net getName] -> prefix]} {
        return ""
    }
    return $prefix
}

proc loads {net} {
    set found [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    concat $found [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]
}

# A load of a scan output is in the chain when it is a scan input, an output port, or a buffer whose own loads are
# all in the chain: one outside the fabric, or a spare on the in-use list (a hold buffer that the ECO's hold stage put
# in front of a scan input)
proc chain_load {load {depth 0}} {
    if {[string match *dbBTerm* $load]} {
        return 1
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$load getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
        return 1
    }
    if {$depth > 50 || ![regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[string match spare_* [$inst getName]] && ![dict exists $::in_use [$inst getName]]} {
        return 0
    }
    set next [loads [[$inst findITerm Y] getNet]]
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

# Every spare against the list. A used spare keeps the tie nets of the inputs that the list does not name.
set kept_ties [dict create]
dict for {name inst} $spares {
    regexp $name_pattern $name -> prefix type
    if {[string match TIE* $type]} {
        continue
    }
    set used [dict exists $in_use $name]
    set named [expr {$used ? [dict get $in_use $name] : {}}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$type eq "SDFHx1" && $pin ne "D"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set tie [tie_cluster $iterm]
            if {$pin in $named && $net eq "NULL"} {
                error "$name/$pin is named in the in-use list but is unconnected"
            } elseif {$pin in $named && $tie ne ""} {
                error "$name/$pin is named in the in-use list but is still on [$net getName]"
            } elseif {$pin ni $named && $tie ne $prefix} {
                error "$name/$pin is off its cluster's ties, but the in-use list does not name it"
            } elseif {$pin ni $named && $used} {
                dict set kept_ties [$net getName] 1
            }
        } elseif {[$iterm isOutputSignal] && $type ne "SDFHx1"} {
            set driven [expr {$net eq "NULL" ? 0 : [llength [loads $net]]}]
            if {$used && !$driven} {
                error "$name is on the in-use list, but its output drives nothing"
            } elseif {!$used && $driven} {
                error "$name is not on the in-use list, but its output drives [$net getName]"
            }
        }
    }
    if {$type eq "SDFHx1"} {
        set scan_in [[$inst findITerm SI] getNet]
        set scan_out [[$inst findITerm QN] getNet]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "spare flop $name is not in a chain"
        }
        set functional [lmap load [loads $scan_out] { expr {[chain_load $load] ? [continue] : $load} }]
        if {[llength $functional] == [llength [loads $scan_out]]} {
            error "spare flop $name/QN drives nothing in its chain"
        }
        if {$used && [llength $functional] == 0} {
            error "$name is on the in-use list, but its QN drives nothing beyond its chain"
        } elseif {!$used && [llength $functional] > 0} {
            error "$name is not on the in-use list, but its QN drives more than its chain"
        }
    }
}

# odb keeps dont_touch cells and nets from any change
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
dict for {name inst} $spares {
    $inst setDoNotTouch 0
}

# Free flops leave their chains
set removed 0
dict for {name inst} $spares {
    if {![string match *_SDFHx1_* $name] || [dict exists $in_use $name]} {
        continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    foreach load [$scan_out getITerms] {
        if {[$load getInst] ne $inst} {
            $load connect $scan_in
        }
    }
    foreach port [$scan_out getBTerms] {
        $port connect $scan_in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $scan_out
    dict unset spares $name
    incr removed
}

# Free gates
dict for {name inst} $spares {
    if {[string match *_TIE* $name] || [dict exists $in_use $name]} {
        continue
    }
    odb::dbInst_destroy $inst
    dict unset spares $name
    incr removed
}

# Tie cells and nets that hold no used input
set ties_kept 0
foreach net [$block getNets] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_tie_(lo|hi)$} [$net getName] -> prefix level]} {
        continue
    }
    set tie_name ${prefix}_TIE[string toupper $level]x1_0
    if {![dict exists $spares $tie_name]} {
        error "tie net [$net getName] has no cell $tie_name"
    }
    set tie [dict get $spares $tie_name]
    set held [lmap load [loads $net] {
        expr {[string match *dbBTerm* $load] ? "port [$load getName]" : [[$load getInst] getName]}
    }]
    if {[dict exists $kept_ties [$net getName]]} {
        foreach cell $held {
            if {![dict exists $in_use $cell]} {
                error "tie net [$net getName] still drives $cell, which is not in use"
            }
        }
        incr ties_kept
        continue
    }
    if {[llength $held] > 0} {
        error "tie net [$net getName] still drives [join $held {, }]"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
}
puts "Spares: $removed free cells left out, [dict size $in_use] in use kept with $ties_kept tie nets"
