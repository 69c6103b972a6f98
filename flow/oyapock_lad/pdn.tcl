# ============================================================================
# pdn.tcl : top power grid and bump source points
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/partition_shapes.tcl
load_stage floorplan

set block  [ord::get_db_block]
set micron [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Central block extent
# ----------------------------------------------------------------------------

# The central block, where the M9 strap pitch is halved, lies between the
# west and the east partitions and holds the macros and both spines.
set central_x0 0
set central_x1 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lad_port"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set central_x0 [expr {max($central_x0, [$box xMax] / double($micron))}]
  } else {
    set central_x1 [expr {min($central_x1, [$box xMin] / double($micron))}]
  }
}
if {$central_x0 == 0 || $central_x1 == 1e9} { error "pdn: central block not found between the partitions" }

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

set strap_pitch 10.8
set strap_width 1.6

define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The regular M5 pairs start east of the west end strip.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 5.700

# End strips. The rows between the die's west and east edges and the outer
# partitions' 1 um halos are 2 um wide and hold the pass-through bus's
# buffers beside its 1,058 pins, which stand on M4 and M6 between the M6 strap
# pairs over the corridor's height. An M5 pair there (top runs 019 and 021)
# rose from every rail by a stack with landing pads on M3 and M4, and to M8 by
# stacks through M6 and M7 among the pins' rows: 128 of the 129 markers left
# after top run 021's tenth detailed-route iteration lay there, on those
# pads. The strips take an M3 pair instead, joined to every rail by V2 only
# and to the M6 straps between the pins' rows, and an M7 pair, joined to the
# M6 straps and to every M8 strap. Nothing of the grid then stands on M4, M5
# or M6 in the pins' rows. Centres are on the layers' tracks: M3 straps
# 0.09 um wide four tracks apart, M7 straps 0.288 um wide six tracks apart.
set west_x1 1e9
set east_x0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lad_port"} {
    set west_x1 [expr {min($west_x1, [[$inst getBBox] xMin] / double($micron) - 1.0)}]
    set east_x0 [expr {max($east_x0, [[$inst getBBox] xMax] / double($micron) + 1.0)}]
  }
}
set die_x1 [expr {[[$block getDieArea] xMax] / double($micron)}]
proc on_track {x offset pitch} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}
foreach {strip_x0 strip_x1} [list 0.0 $west_x1 $east_x0 $die_x1] {
  set middle [expr {($strip_x0 + $strip_x1) / 2.0}]
  set m3_centre [on_track [expr {$middle - 0.072}] 0.009 0.036]
  set m7_centre [on_track [expr {$middle - 0.192}] 0.016 0.064]
  add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.054 -pitch 5.4 \
    -offset [format %.3f $m3_centre] -number_of_straps 1
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [format %.3f $m7_centre] -number_of_straps 1
  puts [format "pdn: end strip %.3f-%.3f um, M3 pair from %.3f um, M7 pair from %.3f um" \
    $strip_x0 $strip_x1 [expr {$m3_centre - 0.045}] [expr {$m7_centre - 0.144}]]
}
# The M8 straps end at their last M9 connection, which for VDD lies west of
# the east strip; one more M9 VDD strap at the east edge reaches the strip's
# straps (without it the grid stopped with the strip's VDD strap unconnected,
# PDN-0179). It is given before the regular M9 straps: given after them, the
# grid stopped as before.
add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$die_x1 - 2.0 - $strap_width}] -number_of_straps 1 -nets VDD
# Offsets count from the core's lower edge (0.27 um) to the first strap's
# centre, and each layer's VSS strap comes first. Within every 5.4 um the M8
# pair stands at 0.4 to 1.2 um (VSS) and 1.6 to 2.4 um (VDD) and the M6 pair
# at 3.0 to 3.672 um above a multiple of 5.4 um, so no strap crosses the
# other net's on the layer between. Where a VSS M8 strap overlapped a VDD M6
# strap (top run 018), pdngen dropped the M5-to-M8 stacks of VSS there and
# sign-off's IR drop read VSS 314.75% with the bump sources. Both M8 straps
# of the lowest pair lie over the south strip's rows, whose M5 straps end at
# the last rail below the partitions: with the VDD strap at 3.1 um (top run
# 019) it was above them, and VDD dropped 6.03% along the strip.
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $strap_period \
  -offset $m6_strap_offset
set half_pitch  [expr {$strap_pitch / 2.0}]

# M8 runs east-west across partitions and central block alike, so it takes the
# central block's halved pitch everywhere.
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.4 -pitch $half_pitch -offset 0.53
# Over the central block the M9 pairs stand every 5.4 um, each VSS strap
# 2.7 um west of its VDD strap, in the regular set's phase. pdngen keeps the
# first of two sets on one layer where their straps come closer than the
# set's spacing, so this set is given before the regular one. Given after it
# (as from the stage's first version to top run 022), it was dropped without
# a message: the grid had one M9 strap of each net every 10.8 um over the
# central block too, and the VSS strap nearest the east spine stood over the
# first east partition, where the central block's M8 straps do not reach;
# the spine's VSS drop was over 2%
# at 13,076 nodes in top run 022.
set central_pitch [expr {$strap_pitch / 2.0}]
set central_from [expr {ceil(($central_x0 - 2.7) / $central_pitch) * $central_pitch + 2.7}]
set central_count [expr {int(($central_x1 - $strap_width / 2.0 - $central_pitch / 2.0 - $central_from) / $central_pitch) + 1}]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$central_pitch / 2.0 - $strap_width}] \
  -pitch $central_pitch -offset $central_from -number_of_straps $central_count
puts [format "pdn: central block %.3f-%.3f um, %d M9 pairs every %.1f um from %.1f um" \
  $central_x0 $central_x1 $central_count $central_pitch $central_from]
add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $strap_pitch -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
# Cut pitches keep the stacked vias above M6 within the V6 and V8 spacing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# M5 straps pick up the macros' M4 rails and rise to the M8 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition's M6 supply straps are joined straight to the M9 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {lad_port} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch {0.08 0.08}

# Over a partition the top draws nothing below M7, so the corridor stays free
# for the pass-through bus. The blockages hold only while the grid is built.
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lad_port"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# No core M5 strap in front of the member-map copies' pins. With one 2.4 um
# from their pin edge, its M2-to-M5 via stacks on every rail stood in the way
# of the pins' M4 stubs, and about 80% of the violations that top run 014's
# detailed route left lay there. The rails in front of them take their supply
# from the next strap of the spine. The zone covers the halo and the hard
# placement blockage of the floorplan.
set escape_depth [expr {round(4.0 * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set x0 [expr {[$box xMin] - $escape_depth}]; set x1 [$box xMin] }
    MY { set x0 [$box xMax]; set x1 [expr {[$box xMax] + $escape_depth}] }
    default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    $x0 [$box yMin] $x1 [$box yMax]]
}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# ----------------------------------------------------------------------------
# Pins clear of the straps
# ----------------------------------------------------------------------------

# The floorplan places the pass-through pins between the M6 strap pairs.
# Run 018 had four of them shorted to VDD and VSS.
set strap_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M4 M6}} continue
      lappend strap_boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set edge_pins 0
set clearance [expr {round(0.05 * $micron)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M6}} continue
      incr edge_pins
      foreach strap $strap_boxes {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer ne $layer} continue
        if {[$box xMax] + $clearance > $x0 && [$box xMin] - $clearance < $x1 &&
            [$box yMax] + $clearance > $y0 && [$box yMin] - $clearance < $y1} {
          error "pdn: pin [$bterm getName] on $layer at y [expr {[$box yMin] / double($micron)}] um meets a strap"
        }
      }
    }
  }
}
if {$edge_pins == 0} { error "pdn: no M4 or M6 pin found" }
puts "pdn: $edge_pins M4 and M6 pins clear of the straps"

# No via of the grid with metal on M4, M5 or M6 in the end strips at the
# height of a pin on the die's west or east edge, within the straps' 0.05 um
# clearance above: the vias on the M6 straps stand within the straps' width.
set pin_spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {M4 M6}} continue
      if {[$box xMin] > 0 && [$box xMax] < round($die_x1 * $micron)} continue
      lappend pin_spans [list [$box yMin] [$box yMax]]
    }
  }
}
if {[llength $pin_spans] == 0} { error "pdn: no pin found on the west or east edge" }
set strip_west [expr {round($west_x1 * $micron)}]
set strip_east [expr {round($east_x0 * $micron)}]
set near $clearance
set strip_vias 0
set in_rows 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      if {[$sbox xMin] >= $strip_west && [$sbox xMax] <= $strip_east} continue
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {[lsearch -regexp $layers {^M[456]$}] < 0} continue
      incr strip_vias
      foreach span $pin_spans {
        lassign $span y0 y1
        if {[$sbox yMax] + $near > $y0 && [$sbox yMin] - $near < $y1} {
          incr in_rows
          if {$in_rows <= 10} {
            puts [format "pdn: via %s-%s of %s at (%.3f, %.3f) um in a pin's row" {*}$layers $net_name \
              [expr {[$sbox xMin] / double($micron)}] [expr {[$sbox yMin] / double($micron)}]]
          }
          break
        }
      }
    }
  }
}
if {$in_rows} { error "pdn: $in_rows grid vias on M4 to M6 in the end strips stand in the pins' rows" }
puts "pdn: $strip_vias grid vias on M4 to M6 in the end strips, none in the pins' rows"

# ----------------------------------------------------------------------------
# M9 pairs over the central block
# ----------------------------------------------------------------------------

# pdngen drops a set of straps without a message (see the central set above):
# each net needs its central set's straps, centred over the central block.
foreach net_name {VDD VSS} {
  set central 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $micron}]
      if {$centre >= $central_x0 && $centre <= $central_x1} {
        incr central
      }
    }
  }
  if {$central < $central_count} {
    error "pdn: $central $net_name M9 straps over the central block, $central_count expected"
  }
  puts "pdn: $central $net_name M9 straps over the central block"
}

# ----------------------------------------------------------------------------
# No rail over a partition or macro
# ----------------------------------------------------------------------------

# The floorplan cuts the rows there before the grid. Drawn on full rows, the
# M1 and M2 rails ran across every partition, on its own rails of the other
# supply and over its corridor wiring.
set over 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M1 M2}} continue
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
          incr over
        }
      }
    }
  }
}
if {$over} {
  error "pdn: $over M1 or M2 rails lie over a partition or macro"
}

# A placed partition's abstract shows its rows on M1 and M2 only, while its
# own router will fill M2 to M6 below the corridor and cross the corridor on
# M2. These layers are obstructed for the top, so that its global route leaves
# them to the partition, and M2 over the corridor too until the partition is
# routed and its corridor shapes stand below. They are made after the grid,
# which cannot be built through them.
# They start 0.5 um above the partition's south edge: its lane pins lie on
# that edge on M3 and M5, and with the obstructions from the edge the
# detailed router found no access point on them (top run 014).
set tech [ord::get_db_tech]
set source [string trim [read [open $abstract/source.txt]]]
set pin_clearance [expr {round(0.5 * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lad_port"} continue
  set box [$inst getBBox]
  set corridor_floor [expr {[$box yMax] - round(24.0 * $micron)}]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [expr {[$box yMin] + $pin_clearance}] \
      [$box xMax] $corridor_floor
  }
  if {![string match routed* $source]} {
    odb::dbObstruction_create $block [$tech findLayer M2] [$box xMin] $corridor_floor [$box xMax] [$box yMax]
  }
}

# A routed partition's own wires in the corridor come as a list of shapes
# from its GDS (corridor_shapes.py) and stand here as obstructions of the
# top's block over each partition, mirrored with it.
if {[string match routed* $source]} {
  set shapes 0
  foreach line [split [read [open $abstract/corridor_obstructions.txt]] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5} { error "corridor_obstructions.txt: unparsed line: $line" }
    incr shapes [place_partition_shape $block {*}$line]
  }
  puts "pdn: $shapes corridor obstructions of the routed partitions placed"
} else {
  puts "pdn: the partition abstract is $source, with no routed corridor"
}

# ----------------------------------------------------------------------------
# Bump source points
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/power_sources.tcl

save_stage pdn
