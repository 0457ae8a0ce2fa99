# Spare check bad case: input A of the first free NOR2x1 is left unconnected

set block [ord::get_db_block]
set file [open $::env(SPARES_IN_USE)]
set listed [lmap line [split [read $file] "\n"] {
    expr {[regexp {^\s*([^#\s]\S*)} $line -> name] ? $name : [continue]}
}]
close $file
set gates [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[string match spare_*_NOR2x1_0 $name] && $name ni $listed ? $name : [continue]}
}]]
set gate [$block findInst [lindex $gates 0]]
set prefix [regsub {_NOR2x1_0$} [$gate getName] ""]

# odb touches no dont_touch cell or net
set tie [$block findNet ${prefix}_tie_lo]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
[$gate findITerm A] disconnect
$gate setDoNotTouch 1
$tie setDoNotTouch 1
puts "[$gate getName]/A taken off [$tie getName]"
