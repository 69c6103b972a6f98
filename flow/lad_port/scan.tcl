# ============================================================================
# scan.tcl : scan flop replacement
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/taps.odb

lassign [replace_scan_flops [setting SCAN_FLOP] [setting SCAN_EXCLUDE] scan_en] swapped kept
puts "Scan: $swapped flops replaced, $kept reset synchronizer flops kept"
global_connect

save_stage scan
