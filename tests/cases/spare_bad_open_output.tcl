# Spare check bad case: the first cluster's first NAND2x1 drives an input of the nearest functional cell, on a
# new net

set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
set prefix [regsub {_SDFHx1_0$} [lindex $flops 0] ""]
set gate [$block findInst ${prefix}_NAND2x1_0]

# Nearest cell with a data input on a net, clock and scan pins left out
lassign [$gate getLocation] gx gy
set best_distance 1e18
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance >= $best_distance} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ni {SI SE}
            && $net ne "NULL" && ![$net isDoNotTouch]} {
            set best_distance $distance
            set load $iterm
        }
    }
}

# odb touches no dont_touch cell
$gate setDoNotTouch 0
set net [odb::dbNet_create $block ${prefix}_NAND2x1_0_output]
[$gate findITerm Y] connect $net
$load disconnect
$load connect $net
puts "${prefix}_NAND2x1_0/Y drives [[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]"
