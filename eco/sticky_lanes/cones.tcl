# Fan-in cones of a synthesized netlist, by register name
#
# CONE_NETLIST and CONE_SDC name the netlist, relative to the variant's results folder. With CONE_DUMP set, every
# gate and endpoint (a register's or clock gate's data pin, a macro input, an output port) is written for
# cone_compare.py. With CONE_EXPORT set, the cones of the endpoints listed in CONE_ENDPOINTS are written as a Tcl
# list that eco_patch.tcl rebuilds in the routed database.
# Gate and net names of a synthesis run don't survive into the layout, register names do, so the cones are keyed
# by the registers, ports and macros where they start.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CONE_NETLIST) $::env(CONE_SDC)

set block [ord::get_db_block]

proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] || [regexp {^ICG} [$master getName]]}]
}

# Endpoint pins: data inputs of registers, clock gates and macros
proc endpoint_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Netlist dump for the functional comparison: each gate with its pins' nets, each net's boundary source, and
# each endpoint's net
if {[info exists ::env(CONE_DUMP)]} {
    set out [open $::env(CONE_DUMP) w]
    foreach net [$block getNets] {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                puts $out [list S [$net getName] P:[$bterm getName]]
            } elseif {[$bterm getIoType] eq "OUTPUT"} {
                puts $out [list E [$bterm getName] [$net getName]]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_boundary $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    puts $out [list S [[$iterm getNet] getName] R:[$inst getName]:[[$iterm getMTerm] getName]]
                }
            }
            foreach pin [endpoint_pins $inst] {
                puts $out [list E [$inst getName]/$pin [[[$inst findITerm $pin] getNet] getName] [$master getName]]
            }
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        puts $out [list G [$inst getName] [$master getName] $pins]
    }
    close $out
    puts "Cones: netlist of [llength [$block getInsts]] cells written"
}

# Cone export: registers of the listed endpoints, every gate between them and the boundary, and each gate's pins
# as new nets or boundary references
if {[info exists ::env(CONE_EXPORT)]} {
    set endpoints {}
    set in [open $::env(CONE_ENDPOINTS)]
    while {[gets $in line] >= 0} {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend endpoints [lindex [split [string trim $line]] 0]
        }
    }
    close $in

    set gates [dict create]
    set net_refs [dict create]
    proc net_ref {net} {
        global gates net_refs
        if {$net eq "NULL"} {
            return [list none]
        }
        set key [$net getName]
        if {[dict exists $net_refs $key]} {
            return [dict get $net_refs $key]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set ref [list port [$bterm getName]]
                dict set net_refs $key $ref
                return $ref
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "cone net $key has no driver"
        }
        set inst [$driver getInst]
        if {[is_boundary $inst]} {
            set ref [list pin [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName]]
            dict set net_refs $key $ref
            return $ref
        }
        set ref [list new $key]
        dict set net_refs $key $ref
        if {![dict exists $gates [$inst getName]]} {
            set pins {}
            dict set gates [$inst getName] {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    if {[$iterm isOutputSignal]} {
                        set pin_net [$iterm getNet]
                        lappend pins [list [[$iterm getMTerm] getName] [expr {$pin_net eq "NULL" ? [list none] : [list new [$pin_net getName]]}]]
                    } else {
                        lappend pins [list [[$iterm getMTerm] getName] [net_ref [$iterm getNet]]]
                    }
                }
            }
            dict set gates [$inst getName] [list [[$inst getMaster] getName] $pins]
        }
        return $ref
    }

    set hookups {}
    foreach endpoint $endpoints {
        regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "endpoint $endpoint is not in the netlist"
        }
        lappend hookups [list $inst_name $pin [[$inst getMaster] getName] [net_ref [[$inst findITerm $pin] getNet]]]
    }
    set out [open $::env(CONE_EXPORT) w]
    puts $out [list hookups $hookups]
    puts $out [list gates $gates]
    close $out
    puts "Cones: [llength $hookups] endpoints, [dict size $gates] gates exported"
}
