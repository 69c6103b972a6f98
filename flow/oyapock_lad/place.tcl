# ============================================================================
# place.tcl : global placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage scan
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# One tie cell per load, placed beside it, so that no tie net spans the block
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------

# Stages are placed for equal slack on the input, stage-to-stage and output
# crossings. Each budget is what the period leaves for repeated wire after
# uncertainty, port delay, clock to output, port buffer and setup, and the
# wire figure is the slower slope measured on the bus of the first real
# placement.
set micron         [$block getDefUnits]
set die_width      [expr {[[$block getDieArea] dx] / double($micron)}]
set wire_ps_per_um 1.4
set input_budget   475.0
set middle_budget  856.0
set output_budget  395.0
set crossing_slack [expr {($input_budget + $middle_budget + $output_budget - $wire_ps_per_um * $die_width) / 3.0}]
set stage_x(stage1) [expr {($input_budget - $crossing_slack) / $wire_ps_per_um}]
set stage_x(pt_out) [expr {$die_width - ($output_budget - $crossing_slack) / $wire_ps_per_um}]
puts [format "pass-through crossings: %.0f ps slack each, stages at x %.1f and %.1f um" \
  $crossing_slack $stage_x(stage1) $stage_x(pt_out)]

# North band rows above the partitions
set band_floor 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lad_port"} {
    set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}]
  }
}

# Rows of the north band that span a stage whole, by origin
proc band_rows {block floor left right} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $floor && [$box xMin] <= $left && [$box xMax] >= $right} {
      dict set rows [$box yMin] [$row getOrient]
    }
  }
  return [lsort -integer -stride 2 -index 0 $rows]
}

# Each stage's flops stand as an array at half density, with bit order
# following the pins of pt_in, so that the bus runs straight between the
# stages. They are fixed while the rest is placed around them, because
# fences of whole stages took in thousands of repeaters and failed
# legalization. The legalizer may then shift them by a few sites.
set bits {}
for {set bit 0} {$bit < 528} {incr bit} {
  set box [[lindex [[$block findBTerm "pt_in\[$bit\]"] getBPins] 0] getBBox]
  lappend bits [list $bit [$box yMin]]
}
set bits [lmap item [lsort -integer -index 1 $bits] { lindex $item 0 }]

# Flop names keep the netlist's escaped brackets.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch      [expr {2 * [[[$block findInst "u_pass_through.stage1\\\[0\\\]\$_DFF_P_"] getMaster] getWidth]}]
set pitch      [expr {int(ceil(double($pitch) / $site_width)) * $site_width}]
set pass_flops {}
foreach stage {stage1 pt_out} {
  set rows [band_rows $block $band_floor [expr {round(($stage_x($stage) - 25) * $micron)}] \
    [expr {round(($stage_x($stage) + 25) * $micron)}]]
  set row_count [expr {[llength $rows] / 2}]
  set columns   [expr {int(ceil(528.0 / $row_count))}]
  set left [expr {round($stage_x($stage) * $micron - $columns * $pitch / 2.0)}]
  set left [expr {$left / $site_width * $site_width}]
  set rank 0
  foreach bit $bits {
    set inst [$block findInst "u_pass_through.$stage\\\[$bit\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} { error "pass-through flop $stage\[$bit\] not found" }
    set y [lindex $rows [expr {2 * ($rank % $row_count)}]]
    $inst setOrient [dict get $rows $y]
    $inst setLocation [expr {$left + ($rank / $row_count) * $pitch}] $y
    $inst setPlacementStatus FIRM
    lappend pass_flops $inst
    incr rank
  }
  puts [format "%s: %d flops in %d rows from x %.1f to %.1f um" $stage $rank $row_count \
    [expr {$left / double($micron)}] [expr {($left + $columns * $pitch) / double($micron)}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# TOP_PLACE_DENSITY overrides the target density for trials.
set density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.62}]
global_placement -density $density -timing_driven -routability_driven -pad_left 1 -pad_right 1

foreach inst $pass_flops {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains follow the clock domains, so none needs a lockup latch: 64 to 67 on
# core_clk, 68 on the CSR clock and 69, 70 on pbuf_clk. A flop's domain is
# found by tracing its clock net back through clock gates to a clock port or
# to the divider's gate.
set core_net [[$block findBTerm core_clk] getNet]
set pbuf_net [[$block findBTerm pbuf_clk] getNet]
set csr_gate [$block findInst u_clock_divider.u_gate.u_icg]

proc clock_domain {net} {
  global core_net pbuf_net csr_gate
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $core_net} { return core }
    if {$net eq $pbuf_net} { return pbuf }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {$inst eq $csr_gate} { return csr }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock domain found for net [$net getName]"
}

set domains [dict create core {} csr {} pbuf {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_domain [[$inst findITerm CLK] getNet]] $inst
}

# Serpentine order over 10 um columns, which keeps each hop short
proc stitch_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / 10000)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  # lsort is stable, so the last sort, by column, decides the order.
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch_chain {block chain insts} {
  # The last flop must not be the first stage of a synchronizer.
  if {[llength $insts] > 1 && [string match *meta* [[lindex $insts end] getName]]} {
    set insts [concat [lrange $insts 0 end-2] [lindex $insts end] [lindex $insts end-1]]
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the top's scan outputs low; the chain's last flop drives them.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  $bterm disconnect
  $bterm connect $previous
  puts "chain $chain: [llength $insts] flops"
}

set chain 64
foreach {domain count} {core 4 csr 1 pbuf 2} {
  set ordered [stitch_order [dict get $domains $domain]]
  set length  [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    stitch_chain $block $chain [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    incr chain
  }
}

# Tie cells left without a load after the scan outputs were taken over
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

# The test inputs are released while ports and nets are buffered, because the
# resizer leaves a net under case analysis as it is and scan_en drives every
# scan flop.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 80
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The pass-through paths cross half the block to an end strip, so repair is
# asked to work on the total negative slack as well as the worst path.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_design -max_wire_length 80

save_stage place
