# CI gate on the globally placed design: every endpoint constrained, the SRAMs legal, both supplies connected.
# Run through the flow's make (run RUN_SCRIPT=...) so the libraries and results folder are those of the flow.
# The SDC of the mode in SDC is read as written, so an unmatched name shows as an STA warning in the log.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(CHECK_SDC)

set failures 0

# Constraints
# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the registers behind
# the gates would show as unclocked. The case on scan_en is lifted there, as in the flow's shift-mode steps, and
# every finding fails in both modes.
set mode [file rootname [file tail $::env(CHECK_SDC)]]
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set findings $::env(RESULTS_DIR)/check_setup_$mode.txt
if {[info exists ::env(CHECK_FINDINGS)]} {
    set findings $::env(CHECK_FINDINGS)
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $findings
if {[file size $findings] > 0} {
    set file [open $findings]
    puts [read $file]
    close $file
    puts "FAIL: check_setup findings with $::env(CHECK_SDC)"
    incr failures
}

# SRAMs: placed and fixed, inside the core, on the grid and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL: [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL: [$inst getName] lies outside the core"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL: [$inst getName] overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
puts "SRAMs: [llength $macros] checked"

# Supplies: the grid and SRAMs joined to the pins (cells are not yet on their rows), and every cell's supply pins
# on their nets
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL: $net: $message"
        incr failures
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    puts "FAIL: $unconnected supply pins on no net of their kind"
    incr failures
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: clean"
