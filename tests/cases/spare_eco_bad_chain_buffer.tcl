# Spare check bad case: a free spare BUFx2 is put in front of a scan input, as the hold stage does, and left off the
# in-use list. The chain from the free spare flop ahead of that input then ends at an unlisted spare, which the
# chain rule must report.

set block [ord::get_db_block]
set file [open $::env(SPARES_IN_USE)]
set listed [lmap line [split [read $file] "\n"] {
    expr {[regexp {^\s*([^#\s]\S*)} $line -> name] ? $name : [continue]}
}]
close $file

# The scan input that follows a free spare flop, through the flow's buffers
proc next_scan_input {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} $master] && ![string match spare_* [$inst getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}
set flop ""
set load ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_*_SDFHx1_* $name] || $name in $listed} {
        continue
    }
    set load [next_scan_input [[$inst findITerm QN] getNet]]
    if {$load ne ""} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no free spare flop with a scan input after it"
}

# The nearest free spare BUFx2 to that input's cell
lassign [[$load getInst] getLocation] lx ly
set buffer ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_BUFx2_* $name] || $name in $listed} {
        continue
    }
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$buffer eq "" || $d < $best} {
        set buffer $inst
        set best $d
    }
}
regexp {^(spare_\d+_\d+)_} [$buffer getName] -> prefix
set tie [$block findNet ${prefix}_tie_lo]

# odb touches no dont_touch cell or net
set source [$load getNet]
$buffer setDoNotTouch 0
$tie setDoNotTouch 0
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $source
set net [odb::dbNet_create $block [$buffer getName]_hold]
[$buffer findITerm Y] connect $net
$load disconnect
$load connect $net
$buffer setDoNotTouch 1
$tie setDoNotTouch 1
puts "[$buffer getName]: in front of [[$load getInst] getName]/SI, after [$flop getName], not listed"
