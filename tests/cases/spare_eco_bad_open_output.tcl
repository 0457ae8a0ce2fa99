# Spare check bad case: the first listed gate loses its output net

set block [ord::get_db_block]
set file [open $::env(SPARES_IN_USE)]
set gate ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(spare_\S+)} $line -> name] && ![string match *_SDFHx1_* $name]} {
        set gate [$block findInst $name]
        break
    }
}
close $file
if {$gate eq "" || $gate eq "NULL"} {
    error "no listed gate in $::env(SPARES_IN_USE)"
}

# odb touches no dont_touch cell
$gate setDoNotTouch 0
foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        puts "[$gate getName]/[[$iterm getMTerm] getName] taken off [[$iterm getNet] getName]"
        $iterm disconnect
    }
}
$gate setDoNotTouch 1
