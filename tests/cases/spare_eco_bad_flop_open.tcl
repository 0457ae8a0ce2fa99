# Spare check bad case: the first listed flop keeps its chain but loses every other load of QN

set block [ord::get_db_block]
set file [open $::env(SPARES_IN_USE)]
set flop ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(spare_\S+_SDFHx1_[0-9]+)} $line -> name]} {
        set flop [$block findInst $name]
        break
    }
}
close $file
if {$flop eq "" || $flop eq "NULL"} {
    error "no listed flop in $::env(SPARES_IN_USE)"
}

# Every load of QN but a scan input or a buffer outside the fabric moves to a net of its own
set net [[$flop findITerm QN] getNet]
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $flop || $pin eq "SI" || ![$iterm isInputSignal]
        || (![string match spare_* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]])} {
        continue
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [odb::dbNet_create $block "[$inst getName]_${pin}_open"]
    $inst setDoNotTouch $dont_touch
    puts "[$inst getName]/$pin taken off [$net getName]"
}
