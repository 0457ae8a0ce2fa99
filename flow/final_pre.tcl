# The platform gives M8 and M9 no resistance, which stops the drop analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A net keeps its name when the port that named it moves to another net, as scan_out does when the chains are
# stitched again after the tree and the old last flop's net keeps functional loads. A written netlist would then
# join that net to the port. Each such net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
        continue
    }
    set new_name "[regsub -all {[][]} $name _]former"
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    puts "Final: net $name, no longer on its port, renamed $new_name"
    incr renamed
}
puts "Final: $renamed nets renamed"
