# ============================================================================
# port_buffers.tcl : input port buffers moved to their pins
# ============================================================================

# Port buffering runs before global placement, which then pulls each input
# buffer toward its loads. The port's modelled driver (a BUFx2) is then left
# to drive the wire up to the buffer, which no repair can resize: in run 34
# the scan inputs into tile 2 took 100 ps there and reached the tile's pins
# at 136 ps of slew. Each input buffer goes back to its pin here, before
# design repair, so that the wire hangs on a driver that the repair sizes
# and buffers. Legalization follows in the stage's detailed placement.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pin centre of a port
# ----------------------------------------------------------------------------

proc pin_center {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 60 "Port [$bterm getName] has no placed pin."
}

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

set moved    0
set distance 0.0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }

  # A port that port buffering served has exactly one load, its buffer.
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  if {![string match input* [$buffer getName]] || ![string match BUF* [$master getName]]} {
    continue
  }

  lassign [pin_center $bterm] pin_x pin_y
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  set distance [expr {$distance + [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]

  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}

utl::info FLW 61 [format "Moved %d input port buffers to their pins, %.1f um in all." $moved $distance]
