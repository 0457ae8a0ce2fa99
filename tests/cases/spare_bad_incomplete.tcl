# Spare check bad case: the first cluster loses its second NOR2x1

set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
set prefix [regsub {_SDFHx1_0$} [lindex $flops 0] ""]
set gate [$block findInst ${prefix}_NOR2x1_1]

# odb touches no dont_touch cell or net
$gate setDoNotTouch 0
[$block findNet ${prefix}_tie_lo] setDoNotTouch 0
odb::dbInst_destroy $gate
puts "${prefix}_NOR2x1_1 removed"
