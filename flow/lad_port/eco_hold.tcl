# ============================================================================
# eco_hold.tcl : shift-mode hold margin on the ECO's route
# ============================================================================

# The flow's shift-mode sessions do not pass a clock edge through a clock
# gate whose scan enable is held at 1, so the registers behind the lane
# buffers' slot gates are untimed here and leave the mean clock arrival that
# the port budgets follow. Sign-off times them, and its budgets come out
# earlier: on partition run 014 it read hold -3.6 ps at FF on nine lane
# inputs (lane2_block[1] to block_in[1], three BUFx2 in RVT already, so no
# threshold swap was left) where eco_swap.tcl read +3.2 ps. The shift ECO
# before the route repaired to 5 ps; here, on the route's own extraction,
# hold is repaired to the 10 ps that eco_swap.tcl keeps. The extraction is
# loaded before the SDC, which sets the port budgets when it is read: the
# other order left reg_wdata[6] at +9.0 ps here and -2.5 ps at sign-off on
# partition run 015. The new buffers and the nets they cut are left without
# wires, and eco_slew.tcl routes the block again.

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
source $::env(FLOW_DIR)/eco_edit.tcl
set ::clock_tree_built 1

set_thread_count $::env(THREADS)
read_asap7_corners [setting ASAP7_USE_VT] {slow {} fast {}}
read_db $::env(BUILD_DIR)/eco_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_route.spef
}
read_sdc constraints/lad_port_shift.sdc

set hold_margin 10.0
set worst [worst_group_slack fast min]
puts [format "ECO hold: worst shift hold %.2f ps at FF before the repair" $worst]

set before [eco_snapshot]
set pins_before {}
foreach net [[ord::get_db_block] getNets] {
    dict set pins_before $net [llength [$net getITerms]]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set changed [eco_legalize $before]
puts "ECO hold: [llength $changed] cells added or resized"

# Nets on a new cell, or whose pins changed, lose their old wires.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        dict set touched [$iterm getNet] 1
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] != [llength [$net getITerms]]} {
        dict set touched $net 1
    }
}
set unrouted 0
foreach net [dict keys $touched] {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "ECO hold: $unrouted nets unrouted"
puts [format "ECO hold: worst shift hold %.2f ps at FF on the old wires" [worst_group_slack fast min]]
check_placement -verbose
global_connect
save_stage eco_hold
