# ============================================================================
# cts.tcl : clock trees of the top and repair after them
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage detail
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sinks off the tree
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs and partitions on one macro tree, which clocks
# the SRAMs well ahead of the registers that they talk to. Their clock pins
# are taken off the net here and hung on the register tree afterwards. The
# partition pins get a trunk of their own after the tree is built.
source $::env(FLOW_DIR)/clock_trunk.tcl
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "lad_port"} continue
  set pin [$inst findITerm clk]
  lappend memory_pins $pin
  $pin disconnect
}
set partition_pins [partition_clock_pins $block]
foreach pin $partition_pins {
  [lindex $pin 1] disconnect
}
puts "clock pins off the tree: [llength $memory_pins] SRAMs, [llength $partition_pins] partitions"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, which has 19 ohm/um against the
# platform's average of 51.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# CSR clock gate
# ----------------------------------------------------------------------------

# The builder pads the divider's clock gate with a chain of about 18 delay
# buffers (380 ps), which clocked the CSR registers 400 ps after the core
# registers that they exchange data with. The chain is removed.
set net [[[$block findInst u_clock_divider.u_gate.u_icg] findITerm CLK] getNet]
set chain {}
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
  lappend chain [$driver getName]
  set net [[$driver findITerm A] getNet]
}
puts "delay buffers before the CSR clock gate: [llength $chain]"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM takes the leaf net of the core tree whose buffer stands nearest
# to its clock pin, so that it is clocked with the registers beside it.
set core_root [[$block findBTerm core_clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} continue
  lappend leaves $inst
}
if {[llength $leaves] == 0} { error "no leaf buffers of core_clk found" }

foreach pin $memory_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  $pin connect $net
  puts [format "%-28s on %-36s %6.1f um away" [[$pin getInst] getName] [$net getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# ----------------------------------------------------------------------------
# Queue slot clock gates
# ----------------------------------------------------------------------------

# The builder clocks the queue slots' gates on its macro tree, about 280 ps
# before the registers that drive their enables, which missed the gates'
# setup check by up to 440 ps. Each gate is moved to the input net of the
# nearest leaf buffer of the register tree, one buffer ahead of the
# registers, so that its own branch brings the slots level with them.
set feeds {}
foreach leaf $leaves {
  lappend feeds [list $leaf [[$leaf findITerm A] getNet]]
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *g_slot* [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach feed $feeds {
    lassign [[lindex $feed 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $feed 1]
      set best_distance $distance
    }
  }
  $pin disconnect
  $pin connect $best
  incr moved
}
puts "queue slot clock gates moved to the register tree: $moved"

# Buffers of the macro tree left without a load
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_.*core_clk$} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------

set core_root [buffer_clock_port $block core_clk]
build_clock_trunk $block $core_root $partition_pins
detailed_placement
write_db $build/cts_tree.odb

# ----------------------------------------------------------------------------
# Timing with the trees
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the trees exist, so
# the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -setup -include_internal_latency -digits 1 > $reports/cts_skew.rpt
puts [exec cat $reports/cts_skew.rpt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired at the slow corner with a margin, because only slow views
# of the partition exist. The fast corner is left to sign-off.
repair_design -max_wire_length 80
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 20
repair_design -max_wire_length 80

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

source [file dirname $::env(FLOW_DIR)]/common/reports.tcl
estimate_parasitics -placement
report_timing_summary $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew -setup -include_internal_latency -digits 1 >> $reports/cts_skew.rpt

save_stage cts
