# ============================================================================
# eco_shift.tcl : shift-mode hold repair and route of the top's ECO
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source [file dirname $::env(FLOW_DIR)]/common/reports.tcl
source [file dirname $::env(FLOW_DIR)]/lad_port/eco_edit.tcl
set ::clock_tree_built 1
set_thread_count 12

# The other stages time the functional mode only. In shift mode every input
# is driven from time zero and the resets keep their removal checks, which
# the functional SDC bounds by a maximum delay alone: run 019's sign-off read
# removal -12.6 ps at the core reset synchronizer and hold -55 ps at the
# partitions' lane resets in shift.
load_stage_corners eco_csr_shift $::env(SHIFT_SDC) $build/route.spef
set_dont_use $dont_use_cells
set block [ord::get_db_block]

open_repair_route eco_shift

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The same margin by endpoint class as the functional repair
set_clock_uncertainty -hold 16.0 [get_pins u_port*/core_clk]

# The functional mode bounds core_rst_n from the block port to the partition
# pins (set_max_delay). In top run 022 this repair met the top's reset
# synchronizer's removal in shift by a chain of ten buffers on the port's net
# ahead of every load, and the functional mode then read setup -285.8 ps on
# that bound at SS. The bounds are taken from the functional SDC into this
# session, so that the repair pads no path that they hold.
set bounds 0
foreach line [split [read [set channel [open $::env(SDC_FILE)]]] \n] {
  if {[regexp {^set_max_delay .*core_rst_n} $line]} {
    eval $line
    incr bounds
  }
}
close $channel
if {!$bounds} { error "ECO shift: no set_max_delay on core_rst_n in $::env(SDC_FILE)" }
puts "ECO shift: $bounds functional bounds on core_rst_n kept"
set hold [worst_slack -min]
puts [format "ECO shift: hold %.1f ps" $hold]
# The repair times the route's wires, and the block is routed again below.
# On top run 023, repaired to 0 ps, this session read -5.2 ps at FF on the
# new route and sign-off -11.3 ps on 54 of the table's scan inputs, so the
# table's registers get 6 ps more hold uncertainty, as the partitions' pins
# do. A margin of 6 ps on every endpoint (top run 024) put in 263 buffers
# where run 023's repair put 160, and the route of the whole block stood at
# 758 violations after ten iterations, nearly all within 10 um of the die's
# west edge above u_port0, on pass-through inputs' and repair buffers' nets.
set_clock_uncertainty -hold 16.0 [get_pins u_table.*/CLK]
set hold_margin 0.0
set changed {}
if {$hold < $hold_margin} {
  set before [eco_snapshot]
  set strips [end_strip_blockages $block]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  set changed [eco_legalize $before]
  foreach strip $strips { odb::dbBlockage_destroy $strip }
}
global_route -end_incremental
puts "ECO shift: [llength $changed] cells added or resized"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Nets listed by the earlier repairs and nets on a cell changed here are
# to be routed again. With only those wires taken off (top run 022), the
# router stopped in its first iteration with DRT-1231, no access point on
# the SE pin of a table register beside the new cells, whose net no edit
# had touched. The partition's ECO met the same and its retries started from
# partial routes (the partition's eco_route.tcl). So every signal wire is
# taken off and the router routes the whole block again along the global
# route, whose guides the incremental global route has brought up to date.
set nets {}
foreach name [split [string trim [read [set channel [open $build/eco_csr_shift_nets.txt]]]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO shift: net $name of the earlier repairs not found" }
  lappend nets $net
}
close $channel
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
puts "ECO shift: [llength $nets] nets changed"
if {[llength $nets]} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "ECO shift: $unrouted nets unrouted"
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
} else {
  file copy -force $reports/route_drc.rpt $reports/eco_drc.rpt
}
check_placement -verbose
global_connect
save_stage eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_timing_summary $reports/eco_shift_timing.rpt
report_corner_summary $reports/eco_shift_corners.rpt
