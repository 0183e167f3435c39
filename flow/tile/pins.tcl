# ==============================================================================
# pins.tcl : tile signal pins on the spine-facing edge
# ==============================================================================

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
# Every signal pin lies on the bottom edge, which faces the spine in R0 and,
# mirrored by MX, in the lower row. Inputs from the spine run from the left,
# outputs end on the right, and the clock, reset and enables sit at the middle.
# op_data is split in two halves around them to put the clock at the centre.
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set operand_bits [port_bits op_data*]
set operand_half [expr {[llength $operand_bits] / 2}]

set pin_order [concat \
  [port_bits scan_in*] \
  [port_bits {fd_valid fd_lane fd_start fd_first}] \
  [port_bits fd_fwd*] \
  [port_bits fd_rev*] \
  [lrange $operand_bits 0 [expr {$operand_half - 1}]] \
  [port_bits {rst_n run_en}] \
  clk \
  scan_en \
  [lrange $operand_bits $operand_half end] \
  [port_bits {lo_valid lo_lane}] \
  [port_bits lo_pos*] \
  [port_bits lo_llr*] \
  [port_bits scan_out*]]

# Every signal port is placed exactly once.
set signal_ports [port_bits *]
if {[lsort $pin_order] ne [lsort $signal_ports]} {
  utl::error FLW 902 "Pin order and tile ports differ."
}

# ------------------------------------------------------------------------------
# Pin positions
# ------------------------------------------------------------------------------
# Pins sit on M5 tracks at a whole number of tracks apart, centred on the
# edge, and keep clear of the corners, where the neighbouring tile's pins and
# the channel's wiring meet.
set pin_layer         M5
set track_pitch       0.048
set track_start       0.012
set pin_width         0.024
set pin_length        0.192
set corner_clearance  2.0

set die         [ord::get_die_area]
set die_width   [expr {[lindex $die 2] - [lindex $die 0]}]
set pin_count   [llength $pin_order]
set usable      [expr {$die_width - 2 * $corner_clearance}]
set pin_tracks  [expr {int(floor($usable / ($pin_count - 1) / $track_pitch))}]
set pin_pitch   [expr {$pin_tracks * $track_pitch}]
set span        [expr {$pin_pitch * ($pin_count - 1)}]
set first_track [expr {round(($die_width - $span) / 2.0 / $track_pitch)}]
set first_x     [expr {$track_start + $first_track * $track_pitch}]

set index 0
foreach name $pin_order {
  set x [expr {$first_x + $index * $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer \
    -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  incr index
}

utl::report [format "Placed %d pins on %s, %.3f um apart, from x = %.3f um" \
  $pin_count $pin_layer $pin_pitch $first_x]
