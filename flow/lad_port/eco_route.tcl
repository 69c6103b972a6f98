# ============================================================================
# eco_route.tcl : route the partition again after the ECO edits
# ============================================================================

# An incremental detailed route on the routed block stopped with DRT-1231 on
# untouched pins next to moved cells, and each retry started from the partial
# route of the one before (1,003 violations after three iterations). The
# block is routed again from new guides instead; only the ECO's cells moved,
# so the placement is the one that partition run 010 routed clean.

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
set ::clock_tree_built 1
open_stage_corners $::env(BUILD_DIR)/eco_shift.odb

set destroyed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO route: $destroyed nets unrouted"

set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers [setting ROUTING_ADJUSTMENT]
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/eco_route_congestion.rpt -verbose
detailed_route -output_drc $::env(BUILD_DIR)/eco_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/eco_route_antennas.rpt
save_stage eco_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_route.spef
}
report_corner_summary $::env(BUILD_DIR)/eco_route_corners.rpt
report_timing_summary $::env(BUILD_DIR)/eco_route_timing.rpt
report_clock_tree_summary $::env(BUILD_DIR)/eco_route_clocks.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(BUILD_DIR)/eco_route_electrical.rpt
