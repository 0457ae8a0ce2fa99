# The netlist without its spare cells, for the checks that judge only the function
#
# Each spare flop leaves its chain, which joins its neighbours again, and every other spare cell goes with its tie
# nets.
set block [ord::get_db_block]
set removed 0

# odb keeps dont_touch cells and nets from any change
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "spare flop [$inst getName] is not in a chain"
    }
    foreach load [$scan_out getITerms] {
        if {[$load getInst] ne $inst} {
            $load connect $scan_in
        }
    }
    foreach port [$scan_out getBTerms] {
        $port connect $scan_in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $scan_out
    incr removed
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
puts "Spares: $removed cells left out"
