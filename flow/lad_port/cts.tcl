# ============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ============================================================================

foreach file [glob flow/common/*.tcl] { source $file }
read_settings $::env(SETTINGS)
read_settings $::env(FLOW_DIR)/layout.mk
open_stage_corners $::env(BUILD_DIR)/stitch.odb

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The trees are routed
# mostly on M5, at 19.
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

repair_clock_inverters
clock_tree_synthesis -buf_list [setting CLOCK_BUFFER] -root_buf [setting CLOCK_BUFFER] \
    -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------------

# Global placement pulls port buffers toward their loads, up to 100 um from
# the pin, and the SDC's BUFx2 driver then ramps slowly into the long wire
# (70 ps into sp_credit). Each buffer at a port, the clock trees' roots
# included, is moved next to its pin and legalized with the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            lappend buffers [$iterm getInst]
        }
    } elseif {[$net getFirstOutput] ne "NULL"} {
        lappend buffers [[$net getFirstOutput] getInst]
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach inst $buffers {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lassign [$inst getLocation] old_x old_y
        if {abs($old_x - $x) + abs($old_y - $y) > 5 * [$block getDbUnitsPerMicron]} {
            $inst setLocation $x $y
            incr moved
        }
    }
}
puts "Port buffers moved to their pins: $moved"

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the SDC takes
# from the tree once this is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN] -skip_last_gasp
repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_summary $::env(BUILD_DIR)/cts_corners.rpt
report_timing_summary $::env(BUILD_DIR)/cts_timing.rpt
report_cell_summary $::env(BUILD_DIR)/cts_cells.rpt
report_clock_tree_summary $::env(BUILD_DIR)/cts_clocks.rpt
