# Timing view and abstract of the final layout, for the corner that CORNERS names (one corner a session: with
# both loaded, the fast view would take the slow corner's clock-to-output, which hides hold at the top).
#
# Like the flow's generate_abstract step, except for the SDC: VIEWS_SDC (in the results folder) is the final SDC
# without set_driving_cell, since write_timing_model counts a port's driving cell into every arc of that port,
# the clock ports' included, and the top has its own drivers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(VIEWS_SDC)
if {[llength $::env(CORNERS)] != 1} {
    error "views_abstract.tcl: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
