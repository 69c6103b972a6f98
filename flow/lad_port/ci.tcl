# ============================================================================
# ci.tcl : CI checks on the globally placed partition
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/place.odb

estimate_parasitics -placement
check_constraints {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}
check_macros {R0 MY}
check_supplies {VDD VSS}
puts "CI checks passed"
