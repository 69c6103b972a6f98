# ============================================================================
# eco_shift.tcl : hold ECO on the routed partition in shift mode
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
source $::env(FLOW_DIR)/eco_edit.tcl
set ::clock_tree_built 1

# The flow's stages time the functional mode only. In shift mode every input
# is driven by the tester from time zero, so the lane inputs and lane resets
# need hold and removal margin that the functional budgets give for free.
set_thread_count $::env(THREADS)
read_asap7_corners [setting ASAP7_USE_VT] {slow {} fast {}}
read_db $::env(BUILD_DIR)/eco.odb
read_sdc constraints/lad_port_shift.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
}

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# The functional ECO's new cells have no wires yet, so their nets carry pin
# loads only; the shift-mode misses are at the lane inputs and resets, which
# that ECO does not touch.
set misses 0
foreach corner {slow fast} {
    set worst [worst_group_slack $corner min]
    if {$worst ne "" && $worst < 0} {
        puts [format "ECO shift: %s hold worst slack %.1f ps" $corner $worst]
        incr misses
    }
}
if {!$misses} {
    puts "ECO shift: no hold miss at either corner, the database passes through"
    save_stage eco_shift
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [eco_snapshot]
# Repaired to zero in run 011, sign-off read -2.1 ps at FF on six input
# paths after the new route, so hold is repaired with 5 ps to spare.
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set changed [eco_legalize $before]
puts "ECO shift: [llength $changed] cells added or resized"
check_placement -verbose
global_connect
save_stage eco_shift
