# ============================================================================
# floorplan.tcl : tiles, register files and pins of the top level
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set die_right   [ord::dbu_to_microns [$die xMax]]

set site_width 0.054
set row_height 0.270

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

# Instances of a master, in order of the last number in their names.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile t sits in column t mod 4. The upper row is R0 and the lower row MX, so
# that the pin edge of every tile faces the spine.
set tiles [instances_of selenge_tile]
if {[llength $tiles] != 8} {
  utl::error FLW 1 "expected 8 selenge_tile instances, found [llength $tiles]"
}

set tile_master  [[lindex $tiles 0] getMaster]
set tile_width   [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height  [ord::dbu_to_microns [$tile_master getHeight]]
set column_pitch [expr {($core_right - $core_left - $tile_width) / 3.0}]
set channel      [expr {$column_pitch - $tile_width}]
if {$channel > $::env(TOP_CHANNEL_WIDTH) + 0.001} {
  utl::error FLW 4 "channel of [format %.3f $channel] um exceeds $::env(TOP_CHANNEL_WIDTH) um"
}

set upper_row_y  [expr {$core_top - $tile_height}]
set lower_row_y  $core_bottom

set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top    [expr {$core_top - $tile_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

foreach inst $tiles {
  set index  [lsearch -exact $tiles $inst]
  set column [expr {$index % 4}]
  set x      [expr {$core_left + $column * $column_pitch}]

  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_row_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_row_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Feeder banks take the west half of the spine and reorder banks the east
# half, three pairs each. In a pair the MY copy stands west of the R0 copy,
# so both pin edges face the logic channel between them.
set sram_width   8.36
set sram_height  33.6
set pair_channel 16.2
set centre_width 32.4

set srams     [instances_of fakeregfile_128x64]
set west_srams {}
set east_srams {}
foreach inst $srams {
  if {[string match *feeder* [$inst getName]]} {
    lappend west_srams $inst
  } elseif {[string match *reorder* [$inst getName]]} {
    lappend east_srams $inst
  }
}
if {[llength $west_srams] != 6 || [llength $east_srams] != 6} {
  utl::error FLW 2 "expected 6 feeder and 6 reorder register files, found [llength $west_srams] and [llength $east_srams]"
}

set half_width [expr {($core_right - $core_left - $centre_width) / 2.0}]
set pair_slot  [expr {$half_width / 3.0}]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set sram_y     [snap [expr {$spine_middle - $sram_height / 2.0}] $row_height]

foreach {side group start} [list west $west_srams $core_left \
                                 east $east_srams [expr {$core_right - $half_width}]] {
  for {set pair 0} {$pair < 3} {incr pair} {
    set left  [snap [expr {$start + ($pair + 0.5) * $pair_slot - $pair_width / 2.0}] $site_width]
    set right [snap [expr {$left + $sram_width + $pair_channel}] $site_width]

    set west_copy [lindex $group [expr {2 * $pair}]]
    set east_copy [lindex $group [expr {2 * $pair + 1}]]

    place_macro -macro_name [$west_copy getName] -location [list $left $sram_y] -orientation MY
    place_macro -macro_name [$east_copy getName] -location [list $right $sram_y] -orientation R0
    $west_copy setPlacementStatus FIRM
    $east_copy setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread pins evenly between two coordinates along one edge, on the tracks
# of the pin layer.
proc place_pin_row {names layer edge from to} {
  global die_right

  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid_pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set width      [ord::dbu_to_microns [$tech_layer getWidth]]
  set count      [llength $names]
  set step       [expr {($to - $from) / $count}]

  for {set position 0} {$position < $count} {incr position} {
    set along [expr {$from + ($position + 0.5) * $step}]
    set along [expr {round(($along - $grid_pitch / 4.0) / $grid_pitch) * $grid_pitch + $grid_pitch / 4.0}]

    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_right $along] }
      south { set location [list $along 0.0] }
    }
    if {$edge eq "south"} {
      set size [list $width [expr {8 * $width}]]
    } else {
      set size [list [expr {8 * $width}] $width]
    }
    place_pin -pin_name [lindex $names $position] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Names of the ports that match the patterns, buses in bit order.
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Scan ports of tile chains: bits 4t to 4t+3 of each kind, in bit order.
proc tile_scan_ports {tile {kinds {scan_in scan_out}}} {
  set names {}
  for {set bit [expr {4 * $tile}]} {$bit < 4 * $tile + 4} {incr bit} {
    foreach kind $kinds {
      lappend names "$kind\[$bit\]"
    }
  }
  return $names
}

# Samples, west end of the spine
place_pin_row [ports smp_*] M6 west [expr {$spine_bottom + 2.0}] [expr {$spine_top - 2.0}]

# LLRs, east end of the spine
place_pin_row [ports llr_*] M6 east [expr {$spine_bottom + 2.0}] [expr {$spine_top - 2.0}]

# South edge at the channel mouths only: over the lower tiles only M7 is free,
# so a pin under a tile reaches the spine through the bottom strip and the
# channels anyway. A tile's scan inputs lie 5 um from its west end and its
# scan outputs 5 um from its east end, so each port goes to the mouth
# nearest its tile pin. In run 49 the scan outputs of tiles 1 and 5 ran 88 um
# west to the west mouth, and scan_out[7] missed setup by 72.7 ps at the
# routed base. The west mouth takes the top's own chains (bits 32 to 36), the
# chains of tiles 0 and 4, the resets, the test controls and the scan inputs
# of tiles 1 and 5; the centre mouth the scan outputs of tiles 1 and 5, the
# operand port with clk in its middle and the scan inputs of tiles 2 and 6;
# the east mouth the scan outputs of tiles 2 and 6, the register ring with
# its clock and reset and the chains of tiles 3 and 7.
set own_scan_ports {}
for {set bit 32} {$bit <= 36} {incr bit} {
  lappend own_scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set operand_ports [ports opd_*]
set operand_half  [expr {[llength $operand_ports] / 2}]

set mouth_groups [list \
  [concat $own_scan_ports [tile_scan_ports 0] [tile_scan_ports 4] \
          {rst_n scan_en test_mode} \
          [tile_scan_ports 1 scan_in] [tile_scan_ports 5 scan_in]] \
  [concat [tile_scan_ports 1 scan_out] [tile_scan_ports 5 scan_out] \
          [lrange $operand_ports 0 [expr {$operand_half - 1}]] {clk} \
          [lrange $operand_ports $operand_half end] \
          [tile_scan_ports 2 scan_in] [tile_scan_ports 6 scan_in]] \
  [concat [tile_scan_ports 2 scan_out] [tile_scan_ports 6 scan_out] \
          [ports ring_in_*] {ring_clk ring_rst_n} [ports ring_out_*] \
          [tile_scan_ports 3] [tile_scan_ports 7]]]

for {set mouth 0} {$mouth < 3} {incr mouth} {
  set middle [expr {$core_left + ($mouth + 1) * $column_pitch - $channel / 2.0}]
  place_pin_row [lindex $mouth_groups $mouth] M7 south \
    [expr {$middle - 0.45 * $channel}] [expr {$middle + 0.45 * $channel}]
}

# Every port must have been placed by the rows above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 3 "port [$bterm getName] has no place in the floorplan"
  }
}
