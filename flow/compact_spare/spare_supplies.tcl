# Supply pins of the spare gates and tie cells
#
# odb refuses to connect a pin of a dont_touch instance, and global_connect skips them without a word, so the
# placement hook left the supply pins of these cells on no net; their rails abut the row's as for any cell. Each is
# connected here, with dont_touch lifted for the connection alone.
set block [ord::get_db_block]
set supplies [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set supplies [$net getSigType] $net
    }
}
if {[dict size $supplies] != 2} {
    error "Spares: expected one power and one ground net, found [dict size $supplies]"
}
set connected 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            $iterm connect [dict get $supplies $type]
            incr connected
        }
    }
    $inst setDoNotTouch $locked
}
puts "Spares: $connected supply pins connected"
