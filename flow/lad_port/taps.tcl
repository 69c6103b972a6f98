# ============================================================================
# taps.tcl : well taps and row ends
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
open_stage $::env(BUILD_DIR)/pdn.odb

# The kit allows 30 um from any cell to a tap; 25 um between taps keeps every
# cell within half of that.
set tap_cell TAPCELL_ASAP7_75t_[string index [lindex [setting ASAP7_USE_VT] 0] 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect

save_stage taps
