# ============================================================================
# taps.tcl : well taps and end caps of the top
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage pdn

# A tap every 25 um keeps every cell within 12.5 um of one, well inside the
# kit's 30 um, also in the short rows beside the macros.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0
global_connect

save_stage taps
