# Spare check bad case: the first cluster's first flop loses its CLK

set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
set flop [$block findInst [lindex $flops 0]]
set iterm [$flop findITerm CLK]
set net [$iterm getNet]

# odb touches no dont_touch net
$net setDoNotTouch 0
$iterm disconnect
puts "[$flop getName]/CLK taken off [$net getName]"
