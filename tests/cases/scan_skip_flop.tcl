# A broken chain for the scan shift simulation: the sixth flop of chain 6 takes the fifth flop's scan input, so
# the chain is one flop short and its inversion flips

set file [open $::env(CHAINS)]
set flops {}
set chain ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        continue
    }
    if {$chain == 6 && [regexp {^  (\S+)$} $line -> name]} {
        lappend flops $name
    }
}
close $file

set block [ord::get_db_block]
set fifth [$block findInst [lindex $flops 4]]
set sixth [$block findInst [lindex $flops 5]]
set scan_input [[$fifth findITerm SI] getNet]
[$sixth findITerm SI] disconnect
[$sixth findITerm SI] connect $scan_input
puts "Chain 6: [$sixth getName] now skips [$fifth getName]"
