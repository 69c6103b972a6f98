# ============================================================================
# ci.tcl : CI checks on the globally placed partition
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/place.odb

estimate_parasitics -placement
check_constraints
check_macros {R0 MY}
check_supplies {VDD VSS}
puts "CI checks passed"
