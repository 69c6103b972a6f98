# ============================================================================
# place.tcl : port buffers, global placement and design repair
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/scan.odb

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
buffer_ports

global_placement -density [setting PLACE_DENSITY] -timing_driven -routability_driven
estimate_parasitics -placement
repair_design
global_connect

report_worst_slack -max
report_tns
save_stage place
