# ============================================================================
# scan.tcl : scan flip-flop replacement in the top
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source [file dirname $::env(FLOW_DIR)]/common/scan.tcl
load_stage taps

# The reset synchronizers keep their asynchronous reset, which no ASAP7 scan
# flop has, so they stay out of the chains.
set reset_synchronizers {u_core_reset_sync.* u_csr_reset_sync.*}
lassign [replace_scan_flops SDFHx1_ASAP7_75t_L $reset_synchronizers scan_en] swapped kept
puts "scan flops: $swapped swapped, $kept kept"
global_connect

save_stage scan
