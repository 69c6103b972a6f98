# ============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
open_stage_corners $::env(BUILD_DIR)/stitch.odb

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The trees are routed
# mostly on M5, at 19.
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

repair_clock_inverters
clock_tree_synthesis -buf_list [setting CLOCK_BUFFER] -root_buf [setting CLOCK_BUFFER] \
    -sink_clustering_enable -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the SDC takes
# from the tree once this is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN] -skip_last_gasp
repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_summary $::env(BUILD_DIR)/cts_corners.rpt
report_timing_summary $::env(BUILD_DIR)/cts_timing.rpt
report_cell_summary $::env(BUILD_DIR)/cts_cells.rpt
report_clock_tree_summary $::env(BUILD_DIR)/cts_clocks.rpt
