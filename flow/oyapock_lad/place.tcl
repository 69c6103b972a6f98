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
# Global placement
# ----------------------------------------------------------------------------

global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

set micron [$block getDefUnits]

proc register_master {master} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

# A group holds the registers named by the patterns and every combinational
# cell whose loads all lie in the group, found by walking back from the
# registers' inputs. Cells shared with other logic stay free.
proc owned_cells {block patterns} {
  set owned [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set owned $inst 1
        lappend queue $inst
        break
      }
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $owned $source] || [$master isBlock] || [register_master $master]} continue
        set inside 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]] > 0} { set inside 0 }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $owned [$load getInst]]} { set inside 0 }
          }
        }
        if {$inside} {
          dict set owned $source 1
          lappend queue $source
        }
      }
    }
  }
  return [dict keys $owned]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::micron) / $::micron}]
  }
  return $area
}

# The global placer diverges with regions in this database (GPL-0305 after
# it counted 770 um2 of fixed cells into every region), so fences are made
# after it. Their cells are then mapped into the fence with their placed
# order kept, and the legalizer holds them there.
proc fence {block name insts x0 y0 x1 y1} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $::micron)}] [expr {round($y0 * $::micron)}] \
    [expr {round($x1 * $::micron)}] [expr {round($y1 * $::micron)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }

  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set left   [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set width  [expr {($x1 - $x0 - 1.5) * $::micron}]
  set height [expr {($y1 - $y0 - 0.3) * $::micron}]
  foreach inst $insts x $xs y $ys {
    $inst setLocation [expr {round($x0 * $::micron + ($x - $left) * $width / $span_x)}] \
      [expr {round($y0 * $::micron + ($y - $bottom) * $height / $span_y)}]
  }
  puts [format "fence %-12s %5d cells %7.1f um2 in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] \
    [cell_area $insts] $x0 $y0 $x1 $y1]
}

set die_box    [$block getDieArea]
set die_width  [expr {[$die_box dx] / double($micron)}]
set core_box   [$block getCoreArea]
set band_top   [expr {[$core_box yMax] / double($micron)}]
set band_floor 0.0
set memories   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lad_port"} {
    set band_floor [expr {max($band_floor, [[$inst getBBox] yMax] / double($micron))}]
  } elseif {[$master isBlock]} {
    lappend memories $inst
  }
}

# Pass-through stages in the north band, placed for equal slack on the
# input, stage-to-stage and output crossings. Each budget is what the period
# leaves for repeated wire after uncertainty, port delay, clock to output,
# port buffer and setup. The wire figure is the slower of the two slopes
# measured on the bus in the first real placement.
set wire_ps_per_um 1.4
set input_budget   475.0
set middle_budget  856.0
set output_budget  395.0
set crossing_slack [expr {($input_budget + $middle_budget + $output_budget - $wire_ps_per_um * $die_width) / 3.0}]
set stage_x(stage1) [expr {($input_budget - $crossing_slack) / $wire_ps_per_um}]
set stage_x(stage2) [expr {$die_width - ($output_budget - $crossing_slack) / $wire_ps_per_um}]
puts [format "pass-through crossings: %.0f ps slack each, stages at x %.1f and %.1f um" \
  $crossing_slack $stage_x(stage1) $stage_x(stage2)]

# Each stage fills half of its fence, with a 1.5 um channel above and below.
set stage_y0 [expr {$band_floor + 1.5}]
set stage_y1 [expr {$band_top - 1.5}]
foreach {stage pattern} {stage1 u_pass_through.stage1* stage2 u_pass_through.pt_out*} {
  set insts [owned_cells $block [list $pattern]]
  set width [expr {[cell_area $insts] / 0.5 / ($stage_y1 - $stage_y0)}]
  fence $block $stage $insts [expr {$stage_x($stage) - $width / 2}] $stage_y0 \
    [expr {$stage_x($stage) + $width / 2}] $stage_y1
}

# Each engine's stages 3 to 5 and its write-back registers go in spine 1
# beside its own member-map copy, at 65% of the fence. The decision registers
# stay free, so that they can move towards the port slices.
set spine_x0 0.0
set copy_box(0) [[$block findInst u_map.u_copy0.u_macro] getBBox]
set copy_box(1) [[$block findInst u_map.u_copy1.u_macro] getBBox]
set spine_x1 [expr {[$copy_box(0) xMin] / double($micron)}]
foreach inst $memories {
  set right [expr {[[$inst getBBox] xMax] / double($micron)}]
  if {$right <= $spine_x1} { set spine_x0 [expr {max($spine_x0, $right)}] }
}

# The fences span the spine inside the macros' 1 um halo. The partial
# blockages of the pin-side strips still hold those strips to half density.
set fence_x0 [expr {$spine_x0 + 1.0}]
set fence_x1 [expr {$spine_x1 - 1.0}]
foreach engine {0 1} {
  set patterns [lmap stage {s3_ s4_ s5_ wb_} { string cat u_engine$engine. $stage * }]
  set insts [owned_cells $block $patterns]
  set height [expr {[cell_area $insts] / 0.65 / ($fence_x1 - $fence_x0)}]
  set middle [expr {([$copy_box($engine) yMin] + [$copy_box($engine) yMax]) / 2.0 / $micron}]
  if {$engine == 0} {
    fence $block engine0 $insts $fence_x0 [expr {$middle - $height}] $fence_x1 $middle
  } else {
    fence $block engine1 $insts $fence_x0 $middle $fence_x1 [expr {$middle + $height}]
  }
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
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]] { lindex $item 2 }]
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
