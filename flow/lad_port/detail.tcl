# ============================================================================
# detail.tcl : setup repair, detailed placement and placed timing
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/place.odb

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
save_stage detail

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

# SS corner, clocks still ideal, with the derates and uncertainty of the SDC.
report_timing_summary $::env(BUILD_DIR)/detail_timing.rpt
report_cell_summary $::env(BUILD_DIR)/detail_cells.rpt
