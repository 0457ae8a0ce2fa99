# Spare check bad case: the in-use list also names a functional cell

set block [ord::get_db_block]
set cell ""
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    set inst [$block findInst $name]
    if {![string match spare_* $name] && ![[$inst getMaster] isBlock] && [$inst findITerm A] ne "NULL"} {
        set cell $name
        break
    }
}
set list [file join $::env(WORK) spares_in_use_not_spare.txt]
file copy -force $::env(SPARES_IN_USE) $list
set file [open $list a]
puts $file "$cell A"
close $file
set ::env(SPARES_IN_USE) $list
puts "$cell added to the in-use list"
