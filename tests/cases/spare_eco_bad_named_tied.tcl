# Spare check bad case: the first input that the in-use list names on its first listed gate goes back to the tie

set block [ord::get_db_block]
set file [open $::env(SPARES_IN_USE)]
set gate ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(spare_[0-9]+_[0-9]+)_(\S+)\s+(\S+)} $line -> prefix type pin] && ![string match SDFH* $type]} {
        set gate [$block findInst ${prefix}_$type]
        break
    }
}
close $file
if {$gate eq "" || $gate eq "NULL"} {
    error "no listed gate in $::env(SPARES_IN_USE)"
}

# odb touches no dont_touch cell or net
set tie [$block findNet ${prefix}_tie_hi]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
[$gate findITerm $pin] connect $tie
$gate setDoNotTouch 1
$tie setDoNotTouch 1
puts "[$gate getName]/$pin back on [$tie getName]"
