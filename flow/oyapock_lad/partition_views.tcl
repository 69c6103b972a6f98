# ============================================================================
# partition_views.tcl : lad_port abstract and timing model
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_timing_views 0
read_db $::env(PARTITION_DB)
read_sdc $::env(PARTITION_SDC)
set_parasitics
estimate_parasitics -placement

write_abstract_lef $abstract/lad_port.lef
write_timing_model -library_name lad_port_placed $abstract/lad_port.lib
