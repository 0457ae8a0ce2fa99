# Spare check bad case: the in-use list also names a spare that the fabric does not have

set list [file join $::env(WORK) spares_in_use_missing.txt]
file copy -force $::env(SPARES_IN_USE) $list
set file [open $list a]
puts $file "spare_0_0_NAND2x1_0 A B"
close $file
set ::env(SPARES_IN_USE) $list
puts "spare_0_0_NAND2x1_0 added to the in-use list"
