# ============================================================================
# views.tcl : abstract LEF and one corner's timing model
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)

# One corner a session. With several loaded, every model gets the slow
# corner's clock to output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(THREADS)
suppress_message STA 1212
set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour [setting ASAP7_USE_VT] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $directory/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]] 0]
    }
}
read_db $::env(BUILD_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
read_spef $::env(BUILD_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The corridor's routing obstructions are the partition's own. They are
# dropped in this session, so that the abstract leaves M4 and M6 free there
# for the top.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $::env(BUILD_DIR)/lad_port.lef.partial
    file rename -force $::env(BUILD_DIR)/lad_port.lef.partial $::env(BUILD_DIR)/lad_port.lef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
set path $::env(BUILD_DIR)/lad_port_$corner.lib
write_timing_model -library_name lad_port_$corner $path.partial
file rename -force $path.partial $path
