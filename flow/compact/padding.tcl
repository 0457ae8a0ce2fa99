# Placement padding of the derivative, by cell type
#
# The first detailed-route pass at this density met its violations at the pins of a few cell types, far more often
# than at the others (run record Derivative compact, section Step 2). The complex AND-OR and OR-AND gates get a site
# on each side. Scan flops met theirs at both ends, where abutting flops bring CLK and QN together, so each flop gets
# one site on its east side, which leaves a site between any two neighbours.
set padded_both {AO221x1 AO221x2 AO222x2 OA222x2 OA33x2 AO32x1 OA211x2}
set padded_east {SDFHx1}

set both {}
set east {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^(.*)_ASAP7_75t_S?L$} [$master getName] -> type]} {
            continue
        }
        if {$type in $padded_both} {
            lappend both [$master getName]
        } elseif {$type in $padded_east} {
            lappend east [$master getName]
        }
    }
}
if {[llength $both] != 2 * [llength $padded_both] || [llength $east] != 2 * [llength $padded_east]} {
    utl::error FLW 930 "Padding: found [llength $both] and [llength $east] masters, expected LVT and SLVT of each type"
}
set_placement_padding -masters $both -left 1 -right 1
set_placement_padding -masters $east -right 1
puts "Padding: one site each side of [join $padded_both {, }], one site east of [join $padded_east {, }]"
