# ============================================================================
# route.tcl : detailed route
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
set ::clock_tree_built 1
open_stage_corners $::env(BUILD_DIR)/groute.odb

set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock $layers
if {![grt::have_routes]} {
    error "groute.odb holds no global route"
}

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -output_maze $::env(BUILD_DIR)/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/route_antennas.rpt
save_stage 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# One extraction rule set, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
}
report_corner_summary $::env(BUILD_DIR)/route_corners.rpt
report_timing_summary $::env(BUILD_DIR)/route_timing.rpt
report_clock_tree_summary $::env(BUILD_DIR)/route_clocks.rpt
