# Spare check bad case: a free NAND2x1 is taken into use and left off the in-use list

set block [ord::get_db_block]
set file [open $::env(SPARES_IN_USE)]
set listed [lmap line [split [read $file] "\n"] {
    expr {[regexp {^\s*([^#\s]\S*)} $line -> name] ? $name : [continue]}
}]
close $file
set gates [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[string match spare_*_NAND2x1_1 $name] && $name ni $listed ? $name : [continue]}
}]]
set gate [$block findInst [lindex $gates 0]]
set prefix [regsub {_NAND2x1_1$} [$gate getName] ""]

# Functional cells by distance from the gate
lassign [$gate getLocation] gx gy
set cells [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
    }
    lassign [$inst getLocation] x y
    list [expr {abs($x - $gx) + abs($y - $gy)}] $inst
}]]

# The nearest signal output on a net, and the nearest data input of another cell
set source ""
set load ""
foreach pair $cells {
    set inst [lindex $pair 1]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        if {$source eq "" && [$iterm isOutputSignal]} {
            set source $net
            set source_cell $inst
        } elseif {$load eq "" && $source ne "" && $inst ne $source_cell && [$iterm isInputSignal]
                  && ![$iterm isClocked] && [[$iterm getMTerm] getName] ni {SI SE}} {
            set load $iterm
        }
    }
    if {$load ne ""} {
        break
    }
}

# odb touches no dont_touch cell or net
set tie [$block findNet ${prefix}_tie_hi]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
[$gate findITerm A] connect $source
[$gate findITerm B] connect $source
set net [odb::dbNet_create $block [$gate getName]_Y]
[$gate findITerm Y] connect $net
$load connect $net
$gate setDoNotTouch 1
$tie setDoNotTouch 1
puts "[$gate getName]: A and B on [$source getName], Y drives [[$load getInst] getName]/[[$load getMTerm] getName]"
