# ============================================================================
# place.tcl : port buffers, global placement and design repair
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/scan.odb

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
buffer_ports

# Timing-driven placement doubled the stage's time at this size, so only
# routability drives it, and timing is repaired in the next stage.
global_placement -density [setting PLACE_DENSITY] -routability_driven

# Scan enable tree, about 60 loads a tile of 8 x 9 um
set added [buffer_by_tile scan_en BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L 8 24]
puts "Scan enable tree: $added buffers"

estimate_parasitics -placement
repair_design
global_connect

report_worst_slack -max
report_tns
save_stage place
