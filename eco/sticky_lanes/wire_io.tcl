# Routed wires written out and read back op by op (dbWireDecoder, dbWireEncoder), so that the wires routed in the
# scratch session, which reads the layout from DEF and so has no hierarchy, go into the patched database unchanged

# Decoder opcodes
set ::wire_ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

proc write_wires {block names path} {
    set decoder [odb::new_dbWireDecoder]
    set out [open $path w]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "routed net $name has no wire"
        }
        set ops {}
        set x 0
        set y 0
        odb::dbWireDecoder_begin $decoder $wire
        while {[set op [lindex $::wire_ops [odb::dbWireDecoder_next $decoder]]] ne "END_DECODE"} {
            switch $op {
                PATH {
                    lappend ops [list P [[odb::dbWireDecoder_getLayer $decoder] getName] \
                                     [odb::dbWireDecoder_getWireType $decoder]]
                }
                JUNCTION {
                    lappend ops [list J [odb::dbWireDecoder_getJunctionValue $decoder] \
                                     [odb::dbWireDecoder_getWireType $decoder]]
                }
                SHORT {
                    lappend ops [list S [odb::dbWireDecoder_getJunctionValue $decoder] \
                                     [[odb::dbWireDecoder_getLayer $decoder] getName] \
                                     [odb::dbWireDecoder_getWireType $decoder]]
                }
                POINT {
                    lassign [odb::dbWireDecoder_getPoint $decoder] x y
                    lappend ops [list p $x $y [odb::dbWireDecoder_getJunctionId $decoder]]
                }
                POINT_EXT {
                    lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y ext
                    lappend ops [list e $x $y $ext [odb::dbWireDecoder_getJunctionId $decoder]]
                }
                VIA {
                    lappend ops [list v [[odb::dbWireDecoder_getVia $decoder] getName] \
                                     [odb::dbWireDecoder_getJunctionId $decoder]]
                }
                TECH_VIA {
                    lappend ops [list t [[odb::dbWireDecoder_getTechVia $decoder] getName] \
                                     [odb::dbWireDecoder_getJunctionId $decoder]]
                }
                RECT {
                    # getRect wants references, which Tcl can't pass: the rectangle comes from the wire's shape
                    # at the same index, less the last point, which it is relative to
                    set shape [odb::dbWire_getShape $wire [odb::dbWireDecoder_getJunctionId $decoder]]
                    lappend ops [list r [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                                     [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
                }
                RULE {
                    set rule [odb::dbWireDecoder_getRule $decoder]
                    lappend ops [list R [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
                }
                ITERM - BTERM {
                }
                default {
                    error "net $name: wire opcode $op is not handled"
                }
            }
        }
        puts $out [list $name $ops]
    }
    close $out
    return [llength $names]
}

# Each net's wire replaced by the one written out
proc read_wires {block path} {
    set tech [[ord::get_db] getTech]
    set encoder [odb::new_dbWireEncoder]
    set in [open $path]
    set count 0
    while {[gets $in line] >= 0} {
        lassign $line name ops
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\/ /} $name]]
        }
        if {$net eq "NULL"} {
            error "routed net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set wire [odb::dbWire_create $net]
        odb::dbWireEncoder_begin $encoder $wire
        set junctions [dict create]
        for {set index 0} {$index < [llength $ops]} {incr index} {
            set op [lindex $ops $index]
            set rule ""
            if {[lindex $ops $index+1 0] eq "R"} {
                lassign [lindex $ops $index+1] kind rule_name rule_layer
                set rule [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $rule_layer]]
            }
            switch [lindex $op 0] {
                P {
                    lassign $op kind layer type
                    if {$rule ne ""} {
                        odb::dbWireEncoder_newPath $encoder [$tech findLayer $layer] $type $rule
                    } else {
                        odb::dbWireEncoder_newPath $encoder [$tech findLayer $layer] $type
                    }
                }
                J {
                    lassign $op kind junction type
                    if {$rule ne ""} {
                        odb::dbWireEncoder_newPath $encoder [dict get $junctions $junction] $type $rule
                    } else {
                        odb::dbWireEncoder_newPath $encoder [dict get $junctions $junction] $type
                    }
                }
                S {
                    lassign $op kind junction layer type
                    odb::dbWireEncoder_newPathShort $encoder [dict get $junctions $junction] [$tech findLayer $layer] $type
                }
                p {
                    lassign $op kind x y id
                    dict set junctions $id [odb::dbWireEncoder_addPoint $encoder $x $y]
                }
                e {
                    lassign $op kind x y ext id
                    dict set junctions $id [odb::dbWireEncoder_addPoint $encoder $x $y $ext]
                }
                v {
                    lassign $op kind via_name id
                    set via [$block findVia $via_name]
                    if {$via ne "NULL"} {
                        dict set junctions $id [odb::dbWireEncoder_addVia $encoder $via]
                    } elseif {[set via [$tech findVia $via_name]] ne "NULL"} {
                        dict set junctions $id [odb::dbWireEncoder_addTechVia $encoder $via]
                    } else {
                        error "net $name: via $via_name is not in the database"
                    }
                }
                t {
                    lassign $op kind via_name id
                    dict set junctions $id [odb::dbWireEncoder_addTechVia $encoder [$tech findVia $via_name]]
                }
                r {
                    lassign $op kind x1 y1 x2 y2
                    odb::dbWireEncoder_addRect $encoder $x1 $y1 $x2 $y2
                }
                R {
                }
            }
        }
        odb::dbWireEncoder_end $encoder
        incr count
    }
    close $in
    return $count
}
