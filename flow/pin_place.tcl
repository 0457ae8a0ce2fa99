# Pin placement, after the SRAMs so the AHB and decision pins can follow them

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# East and west pins on M4, north and south pins on M5
proc place_edge_pin {name edge position} {
    set width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / 1000}]
    set height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / 1000}]
    switch $edge {
        west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.096 0.024} -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location [list $width $position] -pin_size {0.096 0.024} -force_to_die_boundary }
        north { place_pin -pin_name $name -layer M5 -location [list $position $height] -pin_size {0.024 0.096} -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.096} -force_to_die_boundary }
    }
}

# Lanes on the west edge, lane 0 northmost, each at the middle of its quarter of the height. The lane clock
# stands in the middle of its 24 data pins, the reset above them.
set pitch 0.48
foreach lane {0 1 2 3} {
    set centre [expr {$height * (7 - 2 * $lane) / 8.0}]
    place_edge_pin lane_clk$lane west $centre
    place_edge_pin lane_rst_n$lane west [expr {$centre + 13 * $pitch}]
    for {set bit 0} {$bit < 12} {incr bit} {
        place_edge_pin "lane_data$lane\[[expr {12 + $bit}]\]" west [expr {$centre + ($bit + 1) * $pitch}]
        place_edge_pin "lane_data$lane\[$bit\]" west [expr {$centre - (12 - $bit) * $pitch}]
    }
}

# AHB on the north edge, centred over the bridge, which lies west of the coefficient SRAM
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set coef_left [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
}
set ahb_pins [list hresetn hsel hwrite hready]
foreach {bus bits} {htrans 2 hsize 3 haddr 12 hwdata 32 hrdata 32} {
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend ahb_pins "$bus\[$bit\]"
    }
}
lappend ahb_pins hreadyout hresp
set ahb_centre [expr {$coef_left - 20.0}]
set pitch 0.336
set x [expr {$ahb_centre - [llength $ahb_pins] * $pitch / 2}]
foreach pin $ahb_pins {
    place_edge_pin $pin north $x
    set x [expr {$x + $pitch}]
}

# Decisions on the east edge, in the corridor between the bank rows
set pitch 0.48
set y [expr {$height / 2 + 4 * $pitch}]
foreach pin {dec_valid dec_data[7] dec_data[6] dec_data[5] dec_data[4] dec_data[3] dec_data[2] dec_data[1] dec_data[0]} {
    place_edge_pin $pin east $y
    set y [expr {$y - $pitch}]
}

# South edge: core_clk in the middle with the test controls, hclk under the bridge. core_rst_n also feeds the
# lane synchronizers at the west edge and the hclk one under the bridge, each within 500 ps of the pin, so the pin
# stands an eighth of the way in, between the west edge and the core's synchronizer.
place_edge_pin core_clk south [expr {$width / 2}]
place_edge_pin core_rst_n south [expr {$width / 8}]
place_edge_pin scan_en south [expr {$width / 2 + 1.0}]
place_edge_pin scan_mode south [expr {$width / 2 + 1.5}]
place_edge_pin hclk south $ahb_centre

# Scan: the lane chains at the west end, the hclk chain beside hclk, and the core chains at the middle of
# the eight strips that flow/scan.tcl cuts from west to east
foreach chain {0 1 2 3} {
    place_edge_pin "scan_in\[$chain\]" south [expr {4.0 + 2.0 * $chain}]
    place_edge_pin "scan_out\[$chain\]" south [expr {4.5 + 2.0 * $chain}]
}
place_edge_pin "scan_in\[4\]" south [expr {$ahb_centre + 1.0}]
place_edge_pin "scan_out\[4\]" south [expr {$ahb_centre + 1.5}]
set strip [expr {$width / 8}]
foreach chain {5 6 7 8 9 10 11 12} {
    set x [expr {($chain - 5 + 0.5) * $strip}]
    place_edge_pin "scan_in\[$chain\]" south [expr {$x - 3.0}]
    place_edge_pin "scan_out\[$chain\]" south [expr {$x + 3.0}]
}
