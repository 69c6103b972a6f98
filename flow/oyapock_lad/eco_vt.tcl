# ============================================================================
# eco_vt.tcl : setup repair by threshold swaps on the rerouted top
# ============================================================================

# The ECO's repairs time the route's wires, and the shift stage then routes
# the whole block again (eco_shift.tcl). On top run 023 that route gave the
# net from u_slice1.dec_valid's QN to u_port1/dec_valid 17.5 fF where the
# route had 10.7 fF, and the path that the functional repair had met with
# +28.7 ps read -33.6 ps at SS on the finished database, in sign-off and in
# this stage's session alike; no stage timed the functional mode after that
# route.
#
# This stage reads the rerouted block's extraction and swaps the cells on
# each functional setup path below the margin at SS to their SLVT twin,
# whose layout is the same, so that no wire changes and no routing follows.
#
# The scan flops are in the swap too: the flow keeps SDF* from the resizer,
# and on that path the launching SDFHx1's clock to output (152.2 ps into
# 17.5 fF) was the largest share. Clock gates are left out, since their
# outputs are clocks.
#
# It runs in two sessions of one corner each, as sign-off times. Pass setup
# (SS) swaps; pass hold (FF) puts back each swapped cell through which a
# hold path now falls below the floor. On top run 023's rerouted database
# the setup pass took -33.6 to +6.1 ps with 357 cells, and the hold pass put
# 15 back, 10 hold buffers and 3 port input buffers among them; a new SS
# session on the result read -8.8 ps at u_port0/eg_ready, a north input
# whose hold buffers hold needs at FF (the sp_credit inputs beside it read
# -16.1 ps at FF before and after). Without the registers in the swap the
# setup pass ended at -17.5 ps on the dec_valid path.

source $::env(FLOW_DIR)/setup.tcl
source [file dirname $::env(FLOW_DIR)]/common/reports.tcl
set ::clock_tree_built 1
set_thread_count 12

set pass $::env(ECO_VT_PASS)
set from $::env(ECO_VT_FROM)
set to   $::env(ECO_VT_TO)
set spef $build/$::env(ECO_VT_SPEF).spef
if {![file exists $spef]} { error "ECO VT: no extraction $spef" }
switch -- $pass {
  setup   { read_timing_views }
  hold    { read_fast_corner }
  default { error "ECO VT: pass $pass is neither setup nor hold" }
}
read_db $build/$from.odb
set_parasitics
read_spef $spef
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

set setup_margin 5.0
set hold_floor   3.0
set max_rounds   8

# Worst hold slack over the pins of a cell: its output for the paths
# through it, and a flop's data inputs for its own hold time, which the swap
# changes too
proc cell_hold {cell} {
  set worst 1e9
  foreach other [get_pins -of_objects $cell] {
    set slack [get_property $other slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells on the data part of a path whose master has an SLVT twin, each as
# its database instance and its timing instance
proc swap_candidates {path} {
  global db
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master - stem]} continue
    if {[$db findMaster ${stem}SL] eq "NULL"} continue
    lappend found [list $inst [$pin instance]]
  }
  return $found
}

proc clock_name {clock} {
  if {$clock eq ""} { return "" }
  return [get_name $clock]
}

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "ECO VT %s: from %s, setup %.1f ps, hold %.1f ps" $pass $from $setup_before $hold_before]
set list $reports/eco_vt_swaps.txt

if {$pass eq "setup"} {
  set swapped {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
                 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set candidates [dict create]
    set counted 0
    foreach path $paths {
      if {"csr_clk" in [list [clock_name [get_property $path startpoint_clock]] \
                             [clock_name [get_property $path endpoint_clock]]]} continue
      incr counted
      foreach candidate [swap_candidates $path] {
        lassign $candidate inst cell
        if {![dict exists $candidates $inst]} { dict set candidates $inst $cell }
      }
    }
    puts [format "ECO VT setup: round %d, %d paths below %.1f ps, %d cells to swap" \
      $round $counted $setup_margin [dict size $candidates]]
    if {![dict size $candidates]} break
    dict for {inst cell} $candidates {
      set old [[$inst getMaster] getName]
      regexp {^(.*_ASAP7_75t_)(L|R)$} $old - stem
      replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
      lappend swapped [list [$inst getName] $old]
    }
  }
  set channel [open $list w]
  puts $channel "# cell and its master before the swap to SLVT (eco_vt.tcl, pass setup)"
  foreach entry $swapped { puts $channel $entry }
  close $channel
  puts [format "ECO VT setup: %d cells swapped to SLVT; setup %.1f -> %.1f ps at SS" \
    [llength $swapped] $setup_before [worst_slack -max]]
} else {
  # Each swapped cell through which hold now falls below the floor gets its
  # master back, in the order of the swaps, where that helps.
  set entries {}
  foreach line [split [read [set channel [open $list]]] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} { error "$list: unparsed line: $line" }
    lassign $line name old
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO VT hold: swapped cell $name not found" }
    lappend entries [list $inst $old]
  }
  close $channel
  set wanted [dict create]
  foreach entry $entries { dict set wanted [lindex $entry 0] 1 }
  set cells [dict create]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $wanted $inst]} { dict set cells $inst $cell }
  }
  set restored 0
  foreach entry $entries {
    lassign $entry inst old
    set cell [dict get $cells $inst]
    set hold [cell_hold $cell]
    if {$hold >= $hold_floor} continue
    set new [[$inst getMaster] getName]
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
    if {[cell_hold $cell] > $hold} {
      incr restored
      puts [format "ECO VT hold: %s back to %s (hold %.1f ps)" [$inst getName] $old $hold]
    } else {
      replace_cell $cell [lindex [get_lib_cells */$new] 0]
    }
  }
  puts [format "ECO VT hold: %d of %d swapped cells back to their master; hold %.1f -> %.1f ps at FF" \
    $restored [llength $entries] $hold_before [worst_slack -min]]
}

save_stage $to
report_timing_summary $reports/${to}_timing.rpt
