# ============================================================================
# picture.tcl : small PNG of the placed top
# ============================================================================

# The GUI cannot save images without a display here, so the picture is drawn
# from the database and written with Tcl's own zlib.

read_db $::env(PICTURE_DB)

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set scale  [expr {$micron / 2}]
set die    [$block getDieArea]
set width  [expr {[$die dx] / $scale + 1}]
set height [expr {[$die dy] / $scale + 1}]

set colors [dict create \
  background {250 250 250} partition {150 170 200} corridor {200 215 235} \
  memory {230 150 60} cell {60 150 80} flop {20 90 40} pin {200 30 30}]

# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------

set row [string repeat [binary format c3 [dict get $colors background]] $width]
set image [lrepeat $height $row]

proc fill {box color} {
  fill_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}

proc fill_area {left bottom right top color} {
  global image scale height
  set pixel [binary format c3 $color]
  set x0 [expr {$left / $scale}]
  set x1 [expr {max($x0, $right / $scale - 1)}]
  set y0 [expr {$height - 1 - $top / $scale}]
  set y1 [expr {$height - 1 - $bottom / $scale}]
  set span [string repeat $pixel [expr {$x1 - $x0 + 1}]]
  for {set y [expr {max(0, $y0)}]} {$y <= min($y1, $height - 1)} {incr y} {
    lset image $y [string replace [lindex $image $y] [expr {3 * $x0}] [expr {3 * $x1 + 2}] $span]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "lad_port"} {
    fill [$inst getBBox] [dict get $colors partition]
    set box [$inst getBBox]
    fill_area [$box xMin] [expr {[$box yMax] - 24 * $micron}] [$box xMax] [$box yMax] [dict get $colors corridor]
    fill_area [$box xMin] [$box yMin] [expr {[$box xMin] + $scale}] [$box yMax] {90 100 130}
  } elseif {[$master isBlock]} {
    fill [$inst getBBox] [dict get $colors memory]
  } elseif {![string match TAPCELL* $name] && ![string match FILL* $name]} {
    fill [$inst getBBox] [dict get $colors [expr {[string match SDF* $name] ? "flop" : "cell"}]]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      fill $box [dict get $colors pin]
    }
  }
}

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
foreach line $image {
  append raw \x00 $line
}
set out [open $::env(PICTURE_PNG) wb]
puts -nonewline $out "\x89PNG\r\n\x1a\n"
puts -nonewline $out [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $out [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $out [chunk IEND ""]
close $out
