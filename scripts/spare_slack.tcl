# Routed endpoints by unit with less setup slack at SS than the cost of one spare gate

source [file dirname [info script]]/timing_setup.tcl

set cost $::env(COST_PS)
set paths [find_timing_paths -path_delay max -slack_max $cost -group_path_count 1000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
set by_unit [dict create]
set worst_of [dict create]
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top level"}]
    set slack [get_property $path slack]
    dict incr by_unit $unit
    if {![dict exists $worst_of $unit] || $slack < [dict get $worst_of $unit]} {
        dict set worst_of $unit $slack
    }
}
puts [format "Endpoints with less than %.1f ps of setup slack at SS, functional mode: %d" $cost [llength $paths]]
puts [format "%-16s %9s %14s" unit endpoints worst_slack_ps]
foreach unit [lsort [dict keys $by_unit]] {
    puts [format "%-16s %9d %14.1f" $unit [dict get $by_unit $unit] [dict get $worst_of $unit]]
}
puts "spare_tight_endpoints [llength $paths]"
