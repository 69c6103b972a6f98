# ============================================================================
# clock_trunk.tcl : core clock trunk to the partition pins
# ============================================================================

# The tree builder roots its macro tree at the centroid of the clock gates in
# the central block, so the partition pins on the north edge got the clock
# through a detour of about 120 ps. The eight pins are fed instead by a
# three-level trunk in the north band: a root buffer beside the clock port,
# one buffer at the middle of each half and one leaf buffer between each pair
# of partitions. The root stands at the port, because the port's driver
# cannot drive the wire to a root midway between the halves (140 ps), and the
# longer west arm costs about 30 ps of skew instead.

set trunk_root_cell BUFx16f_ASAP7_75t_L
set trunk_leaf_cell BUFx12f_ASAP7_75t_L
set trunk_y         226.0

proc trunk_buffer {block master name x input_net} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  set micron [$block getDefUnits]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($::trunk_y * $micron)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Partition clock pins in name order, with their x position in um
proc partition_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lad_port"} continue
    set pin [$inst findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    lappend pins [list [$inst getName] $pin [expr {$x / double([$block getDefUnits])}]]
  }
  return [lsort -dictionary -index 0 $pins]
}

# The port's driver, a BUFx2 in the SDC, cannot drive the wires of both
# trees, so one strong buffer beside the port takes every load of its net.
proc buffer_clock_port {block name} {
  set port_net [[$block findBTerm $name] getNet]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
  set loads [$port_net getITerms]
  set master [[ord::get_db] findMaster $::trunk_root_cell]
  set output [trunk_buffer $block $master ${name}_port_buffer $x $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc build_clock_trunk {block root_net pins} {
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDefUnits]}]
  set db [ord::get_db]
  set root_master [$db findMaster $::trunk_root_cell]
  set leaf_master [$db findMaster $::trunk_leaf_cell]
  set xs [lmap pin $pins { lindex $pin 2 }]
  if {[llength $pins] != 8} { error "expected eight partition clock pins, found [llength $pins]" }

  set west_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2.0}]
  set east_x [expr {([lindex $xs 4] + [lindex $xs 7]) / 2.0}]
  set root [trunk_buffer $block $root_master clock_trunk_root $port_x $root_net]
  set halves [list [trunk_buffer $block $root_master clock_trunk_west $west_x $root] \
                   [trunk_buffer $block $root_master clock_trunk_east $east_x $root]]

  foreach pair {0 1 2 3} {
    set left  [lindex $pins [expr {2 * $pair}]]
    set right [lindex $pins [expr {2 * $pair + 1}]]
    set x [expr {([lindex $left 2] + [lindex $right 2]) / 2.0}]
    set leaf [trunk_buffer $block $leaf_master clock_trunk_leaf$pair $x [lindex $halves [expr {$pair / 2}]]]
    foreach pin [list [lindex $left 1] [lindex $right 1]] {
      $pin connect $leaf
    }
  }
}
