# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# SCAN_CHAINS holds three words a chain: clock, scan-in port, scan-out port.
set chain_words $::env(SCAN_CHAINS)
if {[llength $chain_words] == 0 || [llength $chain_words] % 3 != 0} {
  utl::error FLW 921 "SCAN_CHAINS needs a clock, a scan-in and a scan-out port for each chain."
}

set end_exclude {}
if {[info exists ::env(SCAN_CHAIN_END_EXCLUDE)]} {
  set end_exclude $::env(SCAN_CHAIN_END_EXCLUDE)
}

set chains_file $::env(RESULTS_DIR)/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS_FILE)] && $::env(SCAN_CHAINS_FILE) ne ""} {
  set chains_file $::env(SCAN_CHAINS_FILE)
}

# SCAN_BUFFER names the port buffers' cell with its input and output pins.
lassign $::env(SCAN_BUFFER) buffer_cell buffer_input buffer_output
set buffer_master [$db findMaster $buffer_cell]
if {$buffer_master eq "NULL"} {
  utl::error FLW 920 "No buffer cell $buffer_cell for the scan ports."
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc port_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "No scan port $name."
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 923 "Scan port $name is not placed."
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {point other} {
  return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

proc centre {flops} {
  set x 0
  set y 0
  foreach flop $flops {
    incr x [lindex $flop 1]
    incr y [lindex $flop 2]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Boustrophedon order of one column of flops: bands across the column, each
# band walked in the opposite direction to the one before, the first one
# forward or back. The band depth gives each band about as much width as its
# flops need.
proc serpentine {flops across depth ascending forward} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set width_values [lmap flop $flops {lindex $flop $across}]
  set depth_values [lmap flop $flops {lindex $flop $depth}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$width_values] - [tcl::mathfunc::min {*}$width_values])}]
  set length [expr {max(1, [tcl::mathfunc::max {*}$depth_values] - [tcl::mathfunc::min {*}$depth_values])}]
  set band   [expr {max(1, int(sqrt(2.0 * $width * $length / [llength $flops])))}]
  set start  [expr {$ascending ? [tcl::mathfunc::min {*}$depth_values] : [tcl::mathfunc::max {*}$depth_values]}]

  set bands [dict create]
  foreach flop $flops {
    set index [expr {abs([lindex $flop $depth] - $start) / $band}]
    dict lappend bands $index $flop
  }
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index $across [dict get $bands $index]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# Strips of the given sizes, taken in order along axis. A gating group stays
# whole unless it holds more than limit flops, which no chain can take; such
# a group is shared out flop by flop. A group that does not fit in the room
# left waits for the next strip while units from within its own span fill the
# room, and it is cut only when none fits, because the lengths must match.
proc share_strips {flops sizes axis limit} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set units {}
  dict for {group members} $groups {
    if {[llength $members] > $limit} {
      foreach flop $members {
        lappend units [list [lindex $flop $axis] [list $flop]]
      }
    } else {
      lappend units [list [lindex [centre $members] [expr {$axis - 1}]] $members]
    }
  }
  set queue [lsort -integer -index 0 $units]

  set strips {}
  foreach size [lrange $sizes 0 end-1] {
    set room    $size
    set strip   {}
    set waiting {}
    set horizon {}
    set index   0
    while {$room > 0 && $index < [llength $queue]} {
      lassign [lindex $queue $index] position members
      if {$horizon ne "" && $position > $horizon} {
        break
      }
      incr index
      if {[llength $members] <= $room} {
        lappend strip {*}$members
        incr room -[llength $members]
      } else {
        if {$horizon eq ""} {
          set horizon [tcl::mathfunc::max {*}[lmap flop $members {lindex $flop $axis}]]
        }
        lappend waiting [list $position $members]
      }
    }
    set queue [concat $waiting [lrange $queue $index end]]

    # Cut the first waiting group
    if {$room > 0} {
      if {[llength $queue] == 0} {
        utl::error FLW 932 "Scan flops ran out before the strips were full."
      }
      set members [lsort -integer -index $axis [lindex $queue 0 1]]
      lappend strip {*}[lrange $members 0 [expr {$room - 1}]]
      set rest [lrange $members $room end]
      set queue [lreplace $queue 0 0 [list [lindex [centre $rest] [expr {$axis - 1}]] $rest]]
    }
    lappend strips $strip
  }
  set strip {}
  foreach unit $queue {
    lappend strip {*}[lindex $unit 1]
  }
  lappend strips $strip
  return $strips
}

# The flop nearest a port among the candidates, or none when a flop of the
# strip lies nearer. Flops already taken count for neither.
proc port_end {strip_flops candidates taken point} {
  set best          {}
  set best_distance {}
  foreach flop $strip_flops {
    if {$flop ni $taken} {
      set flop_distance [distance [lrange $flop 1 2] $point]
      if {$best_distance eq "" || $flop_distance < $best_distance} {
        set best_distance $flop_distance
      }
    }
  }
  foreach flop $candidates {
    if {$flop ni $taken} {
      set flop_distance [distance [lrange $flop 1 2] $point]
      if {$best_distance eq "" || $flop_distance <= $best_distance} {
        set best          $flop
        set best_distance $flop_distance
      }
    }
  }
  return $best
}

proc excluded {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# Every register with a scan input goes on a chain of the clock that reaches
# its clock pin through the clock network, gates and buffers included. The
# net on its clock pin names its gating group: one clock gate's output, or the
# clock root for the ungated registers.
set chain_clocks {}
foreach {clock in_port out_port} $chain_words {
  if {$clock ni $chain_clocks} {
    lappend chain_clocks $clock
  }
}
set flops_by_clock [dict create]
set ambiguous 0
foreach clock_pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst  [$iterm getInst]
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  set matches {}
  foreach clock $chain_clocks {
    if {$clock in $clocks} {
      lappend matches $clock
    }
  }
  if {[llength $matches] == 0} {
    utl::error FLW 924 "Scan flop [$inst getName] has no chain for its clocks ($clocks)."
  }
  if {[llength $matches] > 1} {
    incr ambiguous
  }
  set clock_net [$iterm getNet]
  set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  lassign [inst_center $inst] x y
  dict lappend flops_by_clock [lindex $matches 0] [list $inst $x $y $group]
}
if {$ambiguous > 0} {
  utl::warn FLW 925 "$ambiguous scan flops are reached by more than one chained clock; each went to the first."
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The chains of one clock share its flops in strips of equal count, in the
# order of their scan-in ports. Each strip is walked away from the port edge
# in the half farther from its scan-out port and back in the nearer half.
# Inside each half the gating groups follow one another in location order of
# their centres, and each group's own flops run in location order between
# its neighbours, so that a chain changes clock branch only between groups.
set die [$block getDieArea]
set chain_order [dict create]

foreach clock $chain_clocks {
  set members {}
  set index 0
  foreach {chain_clock in_port out_port} $chain_words {
    if {$chain_clock eq $clock} {
      lappend members [list $index $in_port $out_port \
        {*}[port_center $block $in_port] {*}[port_center $block $out_port]]
    }
    incr index
  }
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 926 "No scan flop is clocked by $clock."
  }
  set flops [dict get $flops_by_clock $clock]

  # Port edge
  lassign [lindex $members 0] - - - port_x port_y
  set distances [list \
    [expr {$port_y - [$die yMin]}] bottom \
    [expr {[$die yMax] - $port_y}] top \
    [expr {$port_x - [$die xMin]}] left \
    [expr {[$die xMax] - $port_x}] right]
  set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  if {$edge in {bottom top}} {
    set across 1
    set depth  2
  } else {
    set across 2
    set depth  1
  }
  set ascending [expr {$edge in {bottom left}}]

  # Strips are cut across the longer side of the flops' area, because whole
  # gating groups can be wider than a strip cut across the shorter side.
  set extents {}
  foreach axis {1 2} {
    set values [lmap flop $flops {lindex $flop $axis}]
    lappend extents [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set cut [expr {[lindex $extents 0] >= [lindex $extents 1] ? 1 : 2}]

  # Strip sizes
  set members [lsort -integer -index [expr {$cut + 2}] $members]
  set count   [llength $members]
  set total   [llength $flops]
  if {$total < $count} {
    utl::error FLW 933 "$clock has $total scan flops for $count chains."
  }
  set limit   [expr {$total / $count}]
  set sizes   {}
  for {set strip 0} {$strip < $count} {incr strip} {
    lappend sizes [expr {$total / $count + ($strip < $total % $count ? 1 : 0)}]
  }
  set group_sizes [dict create]
  foreach flop $flops {
    dict incr group_sizes [lindex $flop 3]
  }

  # Both port links carry a functional port budget, so each chain starts on
  # the flop nearest its scan-in port and ends on the flop nearest its
  # scan-out port, from its own strip or another, unless a flop of its strip
  # is nearer. These flops come from a group too large for one chain, which
  # is cut anyway, and none may be an excluded one. A chain of fewer than
  # three flops keeps its own.
  set strips [share_strips $flops $sizes $cut $limit]
  set candidates {}
  foreach flop $flops {
    if {[dict get $group_sizes [lindex $flop 3]] > $limit && ![excluded [lindex $flop 0] $end_exclude]} {
      lappend candidates $flop
    }
  }
  set heads {}
  set tails {}
  set taken {}
  foreach member $members strip_flops $strips size $sizes {
    set head {}
    set tail {}
    if {$size >= 3} {
      set tail [port_end $strip_flops $candidates $taken [lrange $member 5 6]]
      if {[llength $tail] > 0} {
        lappend taken $tail
      }
      set head [port_end $strip_flops $candidates $taken [lrange $member 3 4]]
      if {[llength $head] > 0} {
        lappend taken $head
      }
    }
    lappend heads $head
    lappend tails $tail
  }
  if {[llength $taken] > 0} {
    set remaining {}
    foreach flop $flops {
      if {$flop ni $taken} {
        lappend remaining $flop
      }
    }
    set sizes [lmap size $sizes head $heads tail $tails {
      expr {$size - ([llength $head] > 0) - ([llength $tail] > 0)}
    }]
    set strips [share_strips $remaining $sizes $cut $limit]
  }

  foreach member $members strip_flops $strips head $heads tail $tails {
    set in_point  [lrange $member 3 4]
    set out_point [lrange $member 5 6]

    # Halves: a group by its centre, a group too large for a chain by flop
    set sorted [lsort -integer -index $across $strip_flops]
    set median [lindex $sorted [expr {([llength $sorted] + 1) / 2 - 1}] $across]
    set halves [dict create lower {} upper {}]
    set pieces [dict create]
    foreach flop $strip_flops {
      dict lappend pieces [lindex $flop 3] $flop
    }
    dict for {group piece} $pieces {
      if {[dict get $group_sizes $group] > $limit} {
        set parts [dict create]
        foreach flop $piece {
          dict lappend parts [expr {[lindex $flop $across] <= $median ? "lower" : "upper"}] $flop
        }
        dict for {half part} $parts {
          dict lappend halves $half $part
        }
      } else {
        set half [expr {[lindex [centre $piece] [expr {$across - 1}]] <= $median ? "lower" : "upper"}]
        dict lappend halves $half $piece
      }
    }
    if {[lindex $out_point [expr {$across - 1}]] <= $median} {
      set walk [list upper $ascending lower [expr {!$ascending}]]
    } else {
      set walk [list lower $ascending upper [expr {!$ascending}]]
    }

    # Groups of each half in location order of their centres
    set units {}
    foreach {half direction} $walk {
      set groups [dict get $halves $half]
      set points {}
      set position 0
      foreach piece $groups {
        lappend points [list $position {*}[centre $piece]]
        incr position
      }
      foreach point [serpentine $points $across $depth $direction 1] {
        lappend units [lindex $groups [lindex $point 0]]
      }
    }

    # Group nearest the scan-out port last
    set nearest_unit     0
    set nearest_distance {}
    set position         0
    foreach piece $units {
      foreach flop $piece {
        set flop_distance [distance [lrange $flop 1 2] $out_point]
        if {$nearest_distance eq "" || $flop_distance < $nearest_distance} {
          set nearest_unit     $position
          set nearest_distance $flop_distance
        }
      }
      incr position
    }
    set units [concat [lreplace $units $nearest_unit $nearest_unit] [list [lindex $units $nearest_unit]]]

    # Each group entered from the one before and left toward the next: of
    # its four serpentine orders, the one with the shortest links.
    set finish $out_point
    if {[llength $tail] > 0} {
      set finish [lrange $tail 1 2]
    }
    set point  $in_point
    set order  {}
    if {[llength $head] > 0} {
      set point [lrange $head 1 2]
      lappend order $head
    }
    set last_unit [expr {[llength $units] - 1}]
    for {set unit 0} {$unit <= $last_unit} {incr unit} {
      set piece [lindex $units $unit]
      set next $finish
      if {$unit < $last_unit} {
        set next [centre [lindex $units $unit+1]]
      }
      set best {}
      foreach {direction forward} {1 1 1 0 0 1 0 0} {
        set candidate [serpentine $piece $across $depth $direction $forward]
        set links [expr {[distance $point [lrange [lindex $candidate 0] 1 2]] + \
                         [distance [lrange [lindex $candidate end] 1 2] $next]}]
        if {$best eq "" || $links < $best_links} {
          set best $candidate
          set best_links $links
        }
      }
      lappend order {*}$best
      set point [lrange [lindex $best end] 1 2]
    }
    if {[llength $tail] > 0} {
      lappend order $tail
    }
    set order [lmap flop $order {lindex $flop 0}]

    # A chain must not end on a flop that the level excludes (a
    # synchronizer's first stage): the last allowed flop moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [excluded [lindex $order $last] $end_exclude]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 927 "Chain [lindex $member 0] holds only flops that may not end a chain."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    dict set chain_order [lindex $member 0] $order
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH-type flops have only QN, so each flop's SI takes the QN of the flop
# before it and the shifted data inverts at every stage. Each port gets a
# buffer of its own, since port buffering ran before the chains existed.
set orphaned {}
set core [$block getCoreArea]

proc place_near_port {block inst port core} {
  lassign [port_center $block $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set output_pin {}
foreach mterm [[[lindex [dict get $chain_order 0] 0] getMaster] getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
    lappend output_pin [$mterm getName]
  }
}
if {[llength $output_pin] != 1} {
  utl::error FLW 928 "Scan flops need exactly one output pin, found: $output_pin."
}

set index 0
foreach {clock in_port out_port} $chain_words {
  set order [dict get $chain_order $index]

  # Scan-in port and its buffer
  set in_bterm [$block findBTerm $in_port]
  set in_net   [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    $in_bterm connect $in_net
  }
  if {[llength [$in_net getITerms]] > 0} {
    utl::error FLW 929 "Scan-in port $in_port already has loads."
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set serial    [odb::dbNet_create $block scan_chain_${index}_in]
  [$in_buffer findITerm $buffer_input] connect $in_net
  [$in_buffer findITerm $buffer_output] connect $serial
  place_near_port $block $in_buffer $in_port $core

  # Flop to flop
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne "NULL"} {
      lappend orphaned $old_net
      $scan_input disconnect
    }
    $scan_input connect $serial
    set serial [output_net $block [$flop findITerm $output_pin]]
  }

  # Scan-out port and its buffer
  set out_bterm [$block findBTerm $out_port]
  set out_net   [$out_bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $out_port]
    $out_bterm connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      utl::error FLW 930 "Scan-out port $out_port shares its net with [[$iterm getInst] getName]."
    }
    set tie [$iterm getInst]
    if {![string match -nocase *TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 931 "Scan-out port $out_port is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$out_buffer findITerm $buffer_input] connect $serial
  [$out_buffer findITerm $buffer_output] connect $out_net
  place_near_port $block $out_buffer $out_port $core

  incr index
}

# ------------------------------------------------------------------------------
# Unused tie cells
# ------------------------------------------------------------------------------
# The nets are taken in name order. Sorting their object handles would follow
# memory addresses, which change from run to run, and the order of the
# deletions below sets the database's free lists and so every later digest.
set removed_ties 0
foreach net_name [lsort -unique [lmap net $orphaned {$net getName}]] {
  set net [$block findNet $net_name]
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    if {[string match -nocase *TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed_ties
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

global_connect

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------
set file [open $chains_file w]
puts $file "# Scan chains of [$block getName], generated by scan_stitch.tcl after global placement."
puts $file "# Chain lines: chain INDEX clock CLOCK in PORT out PORT length FLOPS."
puts $file "# Flop lines follow in shift order, from the scan-in port: POSITION INSTANCE CELL."
puts $file "# Each SI takes the previous flop's $output_pin: the scan-in bit reaches position p"
puts $file "# inverted p - 1 times, and the scan-out port inverted LENGTH times."
set index 0
foreach {clock in_port out_port} $chain_words {
  set order [dict get $chain_order $index]
  puts $file "chain $index clock $clock in $in_port out $out_port length [llength $order]"
  set position 1
  foreach flop $order {
    puts $file "$position [$flop getName] [[$flop getMaster] getName]"
    incr position
  }
  utl::report "Scan chain $index: $clock, $in_port to $out_port, [llength $order] flops."
  incr index
}
close $file

utl::report "Stitched [llength [dict keys $chain_order]] scan chains, removed $removed_ties tie cells, order in $chains_file."
