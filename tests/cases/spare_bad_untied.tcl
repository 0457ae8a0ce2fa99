# Spare check bad case: input A of the first cluster's first NAND2x1 moves to the output net of the nearest
# functional cell

set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
set prefix [regsub {_SDFHx1_0$} [lindex $flops 0] ""]
set gate [$block findInst ${prefix}_NAND2x1_0]

# Nearest cell with a signal output on a net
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
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
            set best_distance $distance
            set net [$iterm getNet]
        }
    }
}

# odb touches no dont_touch cell or net
$gate setDoNotTouch 0
[$block findNet ${prefix}_tie_hi] setDoNotTouch 0
[$gate findITerm A] disconnect
[$gate findITerm A] connect $net
puts "${prefix}_NAND2x1_0/A moved to [$net getName]"
