# The spare fixture with a few spares taken into use, as a metal-only change takes them

# The fabric alone goes to OUT first, which is written again at the end
source tests/cases/spare_fixture.tcl
set block [ord::get_db_block]

# The first core_clk cluster by name
set prefix ""
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
foreach name $flops {
    if {[[[$block findInst $name] findITerm CLK] getNet] eq [$block findNet core_clk]} {
        set prefix [regsub {_SDFHx1_0$} $name ""]
        break
    }
}
if {$prefix eq ""} {
    error "Fixture: no spare flop on core_clk"
}
set centre [[$block findInst ${prefix}_SDFHx1_0] getLocation]

# Inverters of the string, nearest the cluster first
set inverters [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![string match u_core/inverter_* [$inst getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] $inst
}]]
set inverters [lmap pair $inverters { lindex $pair 1 }]
proc take_inverter {} {
    upvar #0 inverters inverters
    set inverters [lassign $inverters inst]
    return $inst
}

# A load is moved onto a new net that the spare output drives
proc drive {spare pin load} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$spare getName]_$pin"]
    [$spare findITerm $pin] connect $net
    set iterm [$load findITerm A]
    $iterm disconnect
    $iterm connect $net
}

# odb connects no pin of a dont_touch cell or net, so dont_touch is lifted for the edits and set again
set gates [lmap type {NAND2x1_0 AOI22x1_0 BUFx2_0} { $block findInst ${prefix}_$type }]
set flop [$block findInst ${prefix}_SDFHx1_0]
set ties [list [$block findNet ${prefix}_tie_lo] [$block findNet ${prefix}_tie_hi]]
foreach object [concat $gates $ties] {
    $object setDoNotTouch 0
}
lassign $gates nand aoi buffer

# A NAND2 in the string: A and B from two inverter outputs, Y in place of the net to a third inverter
foreach pin {A B} {
    set net [[[take_inverter] findITerm Y] getNet]
    [$nand findITerm $pin] connect $net
}
drive $nand Y [take_inverter]

# An AOI22 as an AOI21, its B2 left on the tie, Y to the flop's D
foreach pin {A1 A2 B1} {
    [$aoi findITerm $pin] connect [[[take_inverter] findITerm Y] getNet]
}
set net [odb::dbNet_create $block ${prefix}_AOI22x1_0_Y]
[$aoi findITerm Y] connect $net
[$flop findITerm D] connect $net

# The flop's QN, which keeps its chain, through the BUFx2 to an inverter
[$buffer findITerm A] connect [[$flop findITerm QN] getNet]
drive $buffer Y [take_inverter]

foreach object [concat $gates $ties] {
    $object setDoNotTouch 1
}

# A BUFx2 of another cluster in front of a scan input, as the hold stage puts one: the chain from the free flop ahead
# of that input runs through a listed spare buffer
set hold_buffer ""
foreach name [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
    regexp {^(spare_\d+_\d+)_} $name -> other
    if {$other eq $prefix} {
        continue
    }
    set next ""
    foreach iterm [[[[$block findInst $name] findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    if {$next ne ""} {
        set hold_buffer [$block findInst ${other}_BUFx2_0]
        break
    }
}
if {$hold_buffer eq ""} {
    error "Fixture: no free spare flop with a scan input after it"
}
set tie [$block findNet ${other}_tie_lo]
$hold_buffer setDoNotTouch 0
$tie setDoNotTouch 0
set source [$next getNet]
[$hold_buffer findITerm A] disconnect
[$hold_buffer findITerm A] connect $source
set net [odb::dbNet_create $block [$hold_buffer getName]_hold]
[$hold_buffer findITerm Y] connect $net
$next disconnect
$next connect $net
$hold_buffer setDoNotTouch 1
$tie setDoNotTouch 1

# In-use list
set list [open $::env(SPARES_IN_USE) w]
puts $list "# Spares in use in the fixture"
puts $list "[$nand getName] A B"
puts $list "[$aoi getName] A1 A2 B1"
puts $list "[$flop getName] D"
puts $list "[$buffer getName] A"
puts $list "[$hold_buffer getName] A"
close $list
puts "Fixture: [$nand getName], [$aoi getName], [$flop getName], [$buffer getName] and [$hold_buffer getName] in use"

write_db $::env(OUT)
