# Spare check bad case: the first cluster's first flop loses its QN

set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
set flop [$block findInst [lindex $flops 0]]
set iterm [$flop findITerm QN]
set net [$iterm getNet]

# odb touches no dont_touch net
$net setDoNotTouch 0
$iterm disconnect
puts "[$flop getName]/QN taken off [$net getName]"
