# ============================================================================
# cts_post.tcl : register file clocks, port budgets and repair after CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The SDC is read again against the built tree, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(RELOAD_SDC_TCL)

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrival queries
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_sinks.tcl]

# Timing pin of a database pin
proc sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

# ----------------------------------------------------------------------------
# Tile clock tree
# ----------------------------------------------------------------------------

# The tiles' clock pins get an H-tree of their own: the spine root at the
# centre of the pins drives one buffer for each half of the spine, and each
# half one buffer for each column of tiles, on the spine's centre line at the
# column's pins, which drives the column's two pins. Every pin is then the
# same wire length from the spine root, and every net of the tree runs along
# one straight line on each layer.
set ::tile_insertion(slow) [tile_insertion_delay $::env(TILE_SLOW_LIB)]
set ::tile_insertion(fast) [tile_insertion_delay $::env(TILE_FAST_LIB)]
set spine_root_buffer    BUFx24_ASAP7_75t_SL
set tile_half_buffer     BUFx12_ASAP7_75t_SL
set tile_column_buffer   BUFx8_ASAP7_75t_SL

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# One clock buffer placed at a point, between two nets
proc make_clock_buffer {block master_name name x y input_net output_net} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setSourceType TIMING
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc make_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Input pins on a net
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pin locations
set tile_pins {}
foreach entry $::tile_clock_pins {
  lassign $entry tile_name net_name
  if {$net_name ne [$clock_net getName]} {
    utl::error FLW 29 "$tile_name/clk was on $net_name, not on the clock port's net"
  }
  set inst [$block findInst $tile_name]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  lappend tile_pins [list $tile_name $pin_x $pin_y]
}

set pin_xs     [lmap pin $tile_pins {lindex $pin 1}]
set pin_ys     [lmap pin $tile_pins {lindex $pin 2}]
set root_x     [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set root_y     [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

# Spine root
# One buffer at the centre of the spine drives the tile tree and the tree
# builder's roots, so that every path between a tile and the top shares the
# clock up to its output. The tree builder's wire buffers carry the port's
# net up the channel, and the spine root goes at the end of that chain. It
# drives the half buffers itself: run 35 had a tile root buffer between them,
# which put one more stage below the shared clock on every tile path.
set port_trunk $clock_net
while {[llength [input_loads $port_trunk]] == 1} {
  set inst [[lindex [input_loads $port_trunk] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set port_trunk [[$inst findITerm Y] getNet]
}

# Each net of the tile tree takes a name of its own apart from its buffer's,
# because the SPEF reader takes a net that bears an instance's name for that
# instance's pins (STA-1652 in run 28, whose tiles then read 88 ps early).
set spine_net   [make_clock_net $block clock_spine]
set spine_loads [input_loads $port_trunk]
make_clock_buffer $block $spine_root_buffer clock_spine_root $root_x $root_y $port_trunk $spine_net
foreach iterm $spine_loads {
  $iterm disconnect
  $iterm connect $spine_net
}

# Halves and columns
# In run 39 each half buffer drove a leaf buffer beside each of its four
# pins. The global route gave the two halves' nets different Steiner trees,
# and the west tiles' pins came 15 ps after the east ones. A column buffer
# replaces the two leaf buffers of a column, with the same number of stages.
set half_buffers {}
set column_index 0
foreach half {west east} {
  set members {}
  foreach pin $tile_pins {
    if {([lindex $pin 1] < $root_x) == ($half eq "west")} {
      lappend members $pin
    }
  }
  set half_x   [expr {round([tcl::mathop::+ {*}[lmap pin $members {lindex $pin 1}]] / double([llength $members]))}]
  set half_net [make_clock_net $block clock_tiles_$half]
  lappend half_buffers [make_clock_buffer $block $tile_half_buffer clock_tile_$half $half_x $root_y $spine_net $half_net]

  # Pins within 5 um of each other in x form a column.
  set columns {}
  foreach pin [lsort -integer -index 1 $members] {
    if {[llength $columns] > 0 && [lindex $pin 1] - [lindex $columns end end 1] < [ord::microns_to_dbu 5.0]} {
      lset columns end [concat [lindex $columns end] [list $pin]]
    } else {
      lappend columns [list $pin]
    }
  }
  foreach column $columns {
    set column_x   [expr {round([tcl::mathop::+ {*}[lmap pin $column {lindex $pin 1}]] / double([llength $column]))}]
    set column_net [make_clock_net $block clock_tiles_column_$column_index]
    make_clock_buffer $block $tile_column_buffer clock_tile_column_$column_index $column_x $root_y $half_net $column_net
    foreach pin $column {
      [[$block findInst [lindex $pin 0]] findITerm clk] connect $column_net
    }
    incr column_index
  }
}

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf span
# ----------------------------------------------------------------------------

# The tree builder clustered registers from both sides of the feeder's
# register files under one leaf buffer. In run 47 such a leaf of the stream
# clock spanned 54 um across them, and the global route, short of tracks
# there, took its net 590 um round (1,884 ps of clock slew at the registers).
# A leaf whose loads span more than the limit, which the 54 um between the
# spine's register rows exceeds, is split at the widest gap between them
# along its longer side, and a copy of its buffer on the same input drives
# the far part. Each buffer moves to its part's centre, so the
# leaf keeps its depth and every part stays short.
set leaf_span_limit [ord::microns_to_dbu 40.0]

# Input pins of a leaf net: one that drives a register clock pin and no
# macro or tile. Its other loads are clock inverters and buffers.
proc leaf_sinks {net} {
  set sinks     {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return {}
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {$registers == 0} {
    return {}
  }
  return $sinks
}

# Larger of the two sides of the sinks' box
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [tcl::mathfunc::max \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Parts of at most the limit's span, cut at the widest gap each time
proc sink_parts {sinks limit} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs    [lmap sink $sinks {lindex $sink 1}]
  set ys    [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set depth [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis  [expr {$width >= $depth ? 1 : 2}]
  set order [lsort -integer -index $axis $sinks]
  set cut   1
  set gap   -1
  for {set index 1} {$index < [llength $order]} {incr index} {
    set step [expr {[lindex $order $index $axis] - [lindex $order [expr {$index - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  return [concat [sink_parts [lrange $order 0 [expr {$cut - 1}]] $limit] \
                 [sink_parts [lrange $order $cut end] $limit]]
}

# Buffer placed at the centre of its part
proc place_at_part {inst part} {
  set master [$inst getMaster]
  set xs [lmap sink $part {lindex $sink 1}]
  set ys [lmap sink $part {lindex $sink 2}]
  set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set split_leaves 0
set leaf_copies  0
set widest_leaf  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $leaf_span_limit} {
    continue
  }
  set widest_leaf [tcl::mathfunc::max $widest_leaf [sink_span $sinks]]

  # First part keeps the buffer
  set buffer [$driver getInst]
  set input  [[$buffer findITerm A] getNet]
  set parts  [sink_parts $sinks $leaf_span_limit]
  place_at_part $buffer [lindex $parts 0]

  # Other parts: a copy each
  foreach part [lrange $parts 1 end] {
    set part_net [odb::dbNet_create $block clock_leaf_$leaf_copies]
    $part_net setSigType CLOCK
    set copy [odb::dbInst_create $block [$buffer getMaster] clock_leaf_copy_$leaf_copies]
    $copy setSourceType TIMING
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $part_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $part_net
    }
    place_at_part $copy $part
    incr leaf_copies
  }
  incr split_leaves
}

global_connect
utl::info FLW 33 [format "Leaf span: %d leaves wider than %.1f um split by %d buffer copies, widest %.1f um" \
  $split_leaves [ord::dbu_to_microns $leaf_span_limit] $leaf_copies [ord::dbu_to_microns $widest_leaf]]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Skew trim
# ----------------------------------------------------------------------------

# The tree builder pads each branch to the deepest one with delay buffers.
# In run 39 the registers of four direct pair gates, behind up to seven such
# buffers, came 66 ps after the mean at the global route, and those of one
# buffer gate 48 ps before it; the global route lengthens long delay chains
# more than the placement estimate does. Each pass takes the latest and the
# earliest register: above the latest, the delay buffer nearest the root
# whose registers all stay within the limit without it is taken out; above
# the earliest, the gate or buffer nearest the root whose registers all stay
# within the limit with one more gets a delay buffer ahead of it.
set trim_limit  35.0
set trim_step   25.0
set trim_passes 12
set trim_buffer BUFx8_ASAP7_75t_SL

# Clock path of a register from the root down: the tree's buffers and gates
proc clock_path {iterm} {
  set path {}
  set net  [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      break
    }
    lappend path $inst
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return [lreverse $path]
}

set trimmed_out 0
set trimmed_in  0
for {set pass 0} {$pass < $trim_passes} {incr pass} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set arrivals  [dict create]
  set paths     [dict create]
  set low       [dict create]
  set high      [dict create]
  dict for {pin corners} $latencies {
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    set path    [clock_path [sta::sta_to_db_pin $pin]]
    dict set arrivals $pin $arrival
    dict set paths $pin $path
    foreach inst $path {
      if {![dict exists $low $inst] || $arrival < [dict get $low $inst]} {
        dict set low $inst $arrival
      }
      if {![dict exists $high $inst] || $arrival > [dict get $high $inst]} {
        dict set high $inst $arrival
      }
    }
  }
  set values [dict values $arrivals]
  set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set order  [lsort -real -stride 2 -index 1 $arrivals]
  set first  [lindex $order 0]
  set last   [lindex $order end-1]
  set changed 0

  # Latest register: one delay buffer less
  if {[dict get $arrivals $last] > $mean + $trim_limit} {
    foreach inst [dict get $paths $last] {
      if {[string match *delaybuf_* [$inst getName]]
          && [dict get $low $inst] - $trim_step >= $mean - $trim_limit} {
        remove_buffers [sta::find_instance [$inst getName]]
        estimate_parasitics -placement
        incr trimmed_out
        set changed 1
        break
      }
    }
  }

  # Earliest register: one delay buffer more
  if {[dict get $arrivals $first] < $mean - $trim_limit} {
    foreach inst [dict get $paths $first] {
      if {[dict get $high $inst] + $trim_step <= $mean + $trim_limit} {
        set master [[$inst getMaster] getName]
        set input  [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $trim_buffer -load_pins [list [sta_pin $input]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_trim_delay -net_name clock_trim
        incr trimmed_in
        set changed 1
        break
      }
    }
  }

  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 32 [format "Skew trim: %d delay buffers out, %d in, registers %.1f to %.1f ps around a mean of %.1f ps at slow" \
  $trimmed_out $trimmed_in [expr {[dict get $arrivals $first] - $mean}] [expr {[dict get $arrivals $last] - $mean}] $mean]

# ----------------------------------------------------------------------------
# Trunk delay
# ----------------------------------------------------------------------------

# The tiles' registers and the top's registers at the tile boundary must see
# the same latency. The delay that matches them goes into one trunk: ahead of
# the register tree's roots when the tiles are later, ahead of both half
# buffers when the top's registers are. Both trees then share that delay on
# every path within them.
proc boundary_arrival {block corner} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  return [mean_latency $latencies [boundary_clock_pins $block $latencies] $corner]
}

proc tile_flop_arrival {block corner} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "selenge_tile"} {
      lappend arrivals [expr {[clk_arrival [sta_pin [$inst findITerm clk]] $corner] + $::tile_insertion($corner)}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set trunk_buffer BUFx8_ASAP7_75t_SL
set trunk_step   20.0

# The register trunk ends at the tree builder's roots on the spine net, the
# tile trunk at the half buffers. Each delay buffer goes in right ahead of
# them, so a chain grows toward them. Both chains start beside the spine
# root: in run 39 the register trunk's first buffer sat 35 um from it, on
# the spine net that carries the two 98 um legs to the half buffers, and
# took 52 ps at the global route.
set register_roots {}
set tile_roots     [lmap buffer $half_buffers {sta_pin [$buffer findITerm A]}]
foreach iterm [$spine_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $half_buffers} {
    lappend register_roots [sta_pin $iterm]
  }
}
set root_location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# The side is the one that the first gap asks for, and the loop stops when
# the gap changes sign, keeping the smaller residual. In run 38 the second
# buffer went to the other side after the first had overshot, so both trees
# carried one buffer that the other cancelled, about 25 ps of latency.
proc trunk_gap {block} {
  return [expr {[tile_flop_arrival $block slow] - [boundary_arrival $block slow]}]
}

set gap [trunk_gap $block]
if {$gap > 0} {
  set side      register
  set roots     $register_roots
  set trunk_net clock_trunk
} else {
  set side      tile
  set roots     $tile_roots
  set trunk_net clock_tile
}

set count 0
while {abs($gap) >= $trunk_step / 2 && $count < 24} {
  insert_buffer -buffer_cell $trunk_buffer -load_pins $roots -location $root_location \
    -buffer_name ${trunk_net}_delay -net_name $trunk_net
  incr count
  estimate_parasitics -placement
  set previous $gap
  set gap      [trunk_gap $block]
  if {($gap > 0) != ($previous > 0)} {
    if {abs($previous) < abs($gap)} {
      set buffer [[[[sta::sta_to_db_pin [lindex $roots 0]] getNet] getFirstOutput] getInst]
      remove_buffers [sta::find_instance [$buffer getName]]
      incr count -1
      estimate_parasitics -placement
      set gap [trunk_gap $block]
    }
    break
  }
}
utl::info FLW 24 [format "Trunk delay: %d buffers ahead of the %s roots, tiles' registers %+.1f ps from the boundary registers at slow" $count $side $gap]

# The port budgets count from the registers' new mean arrival.
source $::env(RELOAD_SDC_TCL)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register file clocks
# ----------------------------------------------------------------------------

# Each register file gets one clock buffer beside its clock pins, fed from the
# register tree at the level whose arrival puts the pins an early offset
# ahead of the registers' mean. The offset is the file's 50 ps hold time, so
# that its inputs meet hold with few buffers.
set register_file_early  50.0
set register_file_buffer BUFx4_ASAP7_75t_SL
set buffer_master        [[ord::get_db] findMaster $register_file_buffer]

set register_mean [mean_clock_arrival clk slow]
set target        [expr {$register_mean - $register_file_early}]

# Nets below a root net through buffers only, never through a clock gate
proc buffer_tree_nets {root_net} {
  set found [dict create]
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend queue $output_net
      }
    }
  }
  return $found
}

# Tree nets of one root with their driver's arrival and location. A register
# file may only join the buffer tree of the net that it left: in run 22, two
# feeder files picked nets of a gated stream clock by arrival alone, and the
# equivalence check found their clock pins changed.
proc root_tree_nets {block root_name} {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 25 "register file clock net $root_name is gone after the tree"
  }
  set below     [buffer_tree_nets $root]
  set tree_nets {}
  foreach net [$block getNets] {
    if {![dict exists $below [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set arrival [clk_arrival [sta_pin $driver] slow]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend tree_nets [list $net $arrival $x $y]
  }
  if {[llength $tree_nets] == 0} {
    utl::error FLW 26 "no clock buffer below $root_name"
  }
  return $tree_nets
}

# The buffer and its wire add about this much; the second pass measures it.
set buffer_delay 20.0

set files {}
set file_roots {}
foreach entry $::register_file_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend files $inst_name $pin_name
  dict set file_roots $inst_name $net_name
}

# Pick the tree net nearest in arrival among those within reach of a pin.
# The reach doubles where no net within 60 um comes within 10 ps of the
# arrival wanted: with the feeder's stream gate cloned, the tree near two
# register files had only late levels, and one file's pins came 3.7 ps
# before the mean at the tree step of run 39.
proc pick_tree_net {tree_nets x y want} {
  foreach reach {60.0 120.0} {
    set best      ""
    set best_cost 1e9
    set best_miss 1e9
    foreach entry $tree_nets {
      lassign $entry net arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($arrival - $want) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_miss [expr {abs($arrival - $want)}]
        set best      $net
      }
    }
    if {$best_miss <= 10.0} {
      break
    }
  }
  return $best
}

set index      0
set file_trees {}
dict for {inst_name pin_names} $files {
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pin_names 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]

  # The clock pins lie on one side edge; the buffer goes just outside the halo.
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + [ord::microns_to_dbu 3.0]}]
  }

  set tree_nets [root_tree_nets $block [dict get $file_roots $inst_name]]
  dict set file_trees $index $tree_nets
  set tree_net [pick_tree_net $tree_nets $buffer_x $pin_y [expr {$target - $buffer_delay}]]
  if {$tree_net eq ""} {
    utl::error FLW 22 "no clk tree net within reach of $inst_name"
  }

  set buffer   [odb::dbInst_create $block $buffer_master "clkbuf_regfile_$index"]
  set leaf_net [odb::dbNet_create $block "clknet_regfile_$index"]
  $leaf_net setSigType CLOCK
  $buffer setSourceType TIMING
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $leaf_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $leaf_net
  }
  incr index
}

global_connect
estimate_parasitics -placement

# Second pass: move each buffer to the level that its measured delay asks.
for {set buffer_index 0} {$buffer_index < $index} {incr buffer_index} {
  set buffer      [$block findInst "clkbuf_regfile_$buffer_index"]
  set input       [$buffer findITerm A]
  set output      [$buffer findITerm Y]
  set sink        [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
  set arrival_in  [clk_arrival [sta_pin $input] slow]
  set arrival_out [clk_arrival [sta_pin $sink] slow]
  set measured    [expr {$arrival_out - $arrival_in}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set tree_nets   [dict get $file_trees $buffer_index]
  set tree_net    [pick_tree_net $tree_nets $buffer_x $buffer_y [expr {$target - $measured}]]
  if {$tree_net ne "" && $tree_net ne [$input getNet]} {
    $input disconnect
    $input connect $tree_net
  }
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrival report
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  puts [format "Clock clk, %s corner: mean register arrival %.1f ps" $corner $mean]

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "selenge_tile"} {
      set arrival [clk_arrival [sta_pin [$inst findITerm clk]] $corner]
      set flops   [expr {$arrival + $::tile_insertion($corner)}]
      puts [format "  %-32s clk pin %7.1f  + insertion %6.1f = tile flops %7.1f  (%+6.1f ps from the mean)" \
        [$inst getName] $arrival $::tile_insertion($corner) $flops [expr {$flops - $mean}]]
    } elseif {$master eq "fakeregfile_128x64"} {
      set arrival [clk_arrival [sta_pin [$inst findITerm rclk]] $corner]
      puts [format "  %-32s rclk    %7.1f  (%+6.1f ps from the mean)" \
        [$inst getName] $arrival [expr {$arrival - $mean}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# The flow's don't-use list bars every *xp* cell, the platform's delay cells
# among them. Hold repair takes them again: one delay cell does the work of
# three or four buffers on the scan shift paths.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper -setup

# Hold repair keeps 20 ps of setup slack at every cell it adds, so that its
# delay goes on the short path's own branch rather than on a shared pin: in
# run 27e a 107 ps delay cell sat at the data pin of the worst setup endpoint.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20 -verbose

# The hold cells gather along the scan chains and the register file inputs;
# legalization may move them further than its default reach.
detailed_placement -max_displacement {1000 200}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
