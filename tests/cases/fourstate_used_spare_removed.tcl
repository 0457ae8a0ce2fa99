# The release 2.2 netlist without its free spares, and without one used spare as well

source eco/marker_guard/without_free_spares.tcl

# The first spare of the in-use list, or MARKER_REMOVED_SPARE
set file [open $::env(SPARES_IN_USE)]
set victim ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(spare_\S+)} $line -> victim]} {
        break
    }
}
close $file
if {[info exists ::env(MARKER_REMOVED_SPARE)] && $::env(MARKER_REMOVED_SPARE) ne ""} {
    set victim $::env(MARKER_REMOVED_SPARE)
}
set inst [$block findInst $victim]
if {$victim eq "" || $inst eq "NULL" || ![dict exists $in_use $victim]} {
    error "no used spare $victim to remove"
}

# Its loads are left without a driver
set undriven {}
foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [loads [$iterm getNet]] {
            lappend undriven [expr {[string match *dbBTerm* $load] ? "port [$load getName]"
                                    : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
        }
    }
}
odb::dbInst_destroy $inst
puts "Spares: used spare $victim removed, which leaves [join $undriven {, }] undriven"
