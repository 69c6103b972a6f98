# ============================================================================
# eco.tcl : functional-mode timing ECO on the routed partition
# ============================================================================

# Edits placement only. The eco_route stage routes the block again, once the
# shift-mode edits are in too.

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
source $::env(FLOW_DIR)/eco_edit.tcl
set ::clock_tree_built 1
open_stage_corners $::env(BUILD_DIR)/5_route.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
}

# ----------------------------------------------------------------------------
# Misses on the extracted route
# ----------------------------------------------------------------------------

# The route's own extraction gave the same slew misses as sign-off's (118
# pins on partition run 010), where routed estimates showed one. Repair reads
# that extraction, not estimates, so that it edits only what fails.
set misses 0
foreach corner {slow fast} {
    foreach side {max min} {
        set worst [worst_group_slack $corner $side]
        if {$worst ne "" && $worst < 0} {
            puts [format "ECO: %s %s worst slack %.1f ps" $corner $side $worst]
            incr misses
        }
    }
}
report_check_types -max_slew -max_capacitance -violators > $::env(BUILD_DIR)/eco_electrical_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [eco_snapshot]
set pins_before {}
foreach net [[ord::get_db_block] getNets] {
    dict set pins_before $net [llength [$net getITerms]]
}
# The route after the edits moves slews too: run 011 repaired every slew miss
# on the old extraction and sign-off still found 34 pins over on the new
# route, worst 410 ps. Design rules are repaired with 20% to spare.
repair_design -slew_margin 20
if {$misses} {
    # Sign-off's extraction read the worst setup path of partition run 010
    # 4.4 ps slower than the flow's, so setup is repaired with 10 ps to
    # spare. Hold is repaired to zero: the flow's margin would add thousands
    # of buffers to a routed block.
    repair_timing -setup -setup_margin 10 -skip_last_gasp
    repair_timing -hold -hold_margin 0 -max_buffer_percent 10
}
set changed [eco_legalize $before]
puts "ECO: [llength $changed] cells added or resized"

# Nets that the edits gave new pins, or whose cells were added, resized or
# removed, keep the route's old wires, which no longer reach every pin, and
# the shift stage's extraction then writes them with no connections, which
# the SPEF reader rejects. They go unrouted until eco_route routes the block
# again.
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
puts "ECO: $unrouted nets unrouted"
report_check_types -max_slew -max_capacitance -violators > $::env(BUILD_DIR)/eco_electrical_after.rpt
check_placement -verbose
global_connect
save_stage eco
