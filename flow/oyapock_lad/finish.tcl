# ============================================================================
# finish.tcl : fill, final database, DEF, netlist and SPEF of the top
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source [file dirname $::env(FLOW_DIR)]/common/reports.tcl
set ::clock_tree_built 1

# The stage finishes the ECO's database as final.*. FINISH_FROM and
# FINISH_TO let it finish another routed database under another name, such
# as the detailed route's before its ECO, so that sign-off can judge it.
set from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco"}]
set to   [expr {[info exists ::env(FINISH_TO)] ? $::env(FINISH_TO) : "final"}]
load_stage $from
set_parasitics

# ----------------------------------------------------------------------------
# Cells without a load
# ----------------------------------------------------------------------------

# The RTL ties the top's scan outputs low through a tie cell and a buffer.
# Stitching hands each port to its chain's last flop, which leaves the old
# buffer driving a net that keeps the port's name and has no load; the
# written netlist then gives the port two drivers. Tie cells, buffers and
# inverters whose outputs drive nets that reach no pin and no port are
# removed with their nets and wires, until none is left. The clock tree's
# load cells (clkload*), whose outputs are left open on purpose, stay.
proc remove_unloaded {block} {
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
      if {$outputs > 0 && !$loaded} { lappend dead $inst }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
      }
      puts "finish: removed [[$inst getMaster] getName] [$inst getName] without a load"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  return $removed
}
puts "finish: [remove_unloaded [ord::get_db_block]] cells without a load removed"

# Fillers only, because decap cells placed after routing can break spacing
# to the signal wires on M1. The top holds cells of all three threshold
# flavours, and the placer fills a gap only with a filler of its neighbours'
# implant (with the LVT fillers alone it stopped with DPL-0050 for RVTN), so
# each flavour's fillers are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
save_stage $to

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

write_def $build/$to.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/$to.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.spef
read_spef $build/$to.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_timing_summary $reports/${to}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${to}_electrical.rpt
report_clock_skew -setup -include_internal_latency -digits 1 > $reports/${to}_skew.rpt
report_cell_summary $reports/${to}_cells.rpt
