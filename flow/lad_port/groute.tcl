# ============================================================================
# groute.tcl : global route, repair on routed estimates
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
set ::clock_tree_built 1
open_stage_corners $::env(BUILD_DIR)/cts.odb

set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers [setting ROUTING_ADJUSTMENT]
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/groute_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_summary $::env(BUILD_DIR)/groute_before.rpt

# Legalization and the incremental route move the estimates by a few ps, so
# a second round repairs what the first one left.
foreach round {1 2} {
    repair_design
    repair_timing -setup -setup_margin [setting SETUP_MARGIN] -skip_last_gasp
    repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent 40
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/groute_congestion.rpt
    estimate_parasitics -global_routing
    report_corner_summary $::env(BUILD_DIR)/groute_round$round.rpt
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing today
# and stays for a kit that has them.
repair_antennas
check_placement -verbose
global_connect
save_stage groute

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_summary $::env(BUILD_DIR)/groute_corners.rpt
report_timing_summary $::env(BUILD_DIR)/groute_timing.rpt
report_cell_summary $::env(BUILD_DIR)/groute_cells.rpt
report_clock_tree_summary $::env(BUILD_DIR)/groute_clocks.rpt
