# ============================================================================
# cts_pre.tcl : clock wires, clock gates and macro clock pins before CTS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and M6, whose resistance is 12 to 19 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the register files on the tiles' macro tree and clocks
# them far from the registers. Their clock pins leave the net here and hang on
# the register tree after it is built (cts_post.tcl).
set ::register_file_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 20 "[$inst getName]/$pin_name has no clock net"
    }
    lappend ::register_file_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 21 "Detached [llength $::register_file_clock_pins] register file clock pins from the tree."

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# The tree builder balances the tiles' insertion delay against the clock gates
# with delay buffers in each gate's branch, so launch and capture part near
# the root. The tiles' clock pins leave the net here; cts_post.tcl gives them
# a tree of their own and puts the matching delay in the registers' trunk.
set ::tile_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 27 "[$inst getName]/clk has no clock net"
  }
  lappend ::tile_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}

utl::info FLW 28 "Detached [llength $::tile_clock_pins] tile clock pins from the tree."

# ----------------------------------------------------------------------------
# Large clock gates
# ----------------------------------------------------------------------------

# The tree builder pads every branch to its deepest one. In run 38 that was
# the feeder's stream gate, one ICGx1 for 510 registers spread over 276 by
# 57 um of the spine, whose subtree of four levels put them 200 to 260 ps
# below the gate, against about 80 ps below a gate of 64 registers. A gate
# with more registers than the clone limit is therefore cloned: each group
# of at most 64 registers, split by location, gets a gate of the same cell
# on the same enable, scan enable and clock, and the gate tree carries the
# clock to each group.
set clone_limit 128
set clone_group 64

# Halves across the wider side of the registers' box, down to the group size
proc location_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs    [lmap point $points {lindex $point 1}]
  set ys    [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set depth [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis  [expr {$width >= $depth ? 1 : 2}]
  set order [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half  [expr {[llength $order] / 2}]
  return [concat [location_groups [lrange $order 0 [expr {$half - 1}]] $size] \
                 [location_groups [lrange $order $half end] $size]]
}

# Gate placed at the centre of its group
proc place_at_group {inst iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block       [ord::get_db_block]
set large_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set sinks [lsearch -all -inline -exact -not [[$output getNet] getITerms] $output]
  if {[llength $sinks] > $clone_limit} {
    lappend large_gates [list $inst $sinks]
  }
}

set clones 0
foreach entry $large_gates {
  lassign $entry inst sinks
  set groups [location_groups $sinks $clone_group]
  place_at_group $inst [lindex $groups 0]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_group $clone $group
    incr clones
  }
  utl::info FLW 31 "[$inst getName]: [llength $sinks] registers in [llength $groups] groups, $index clones."
}
# The clones put the enable and scan enable nets across the spine: in run 39
# their slew reached 821 ps at the gates at the global route. Design repair
# runs again here, as in the flow's resize step, to buffer them. The stage
# sets its don't-use list only after this hook, so it is set here first.
if {$clones > 0} {
  global_connect
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_design_helper
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A clock gate with few registers drives them itself, without a subtree of
# its own. The tree builder balances a gate by the arrival at its registers,
# so the gate's clock then arrives only the gate's own delay ahead of theirs.
# Behind a subtree of two buffers, the gates of run 35 were clocked 55 to
# 112 ps before the registers that launch their enables. The wrapper's ICGx1
# is resized by its fanout, to cells of the same function and pins.
set direct_gate_limit 20
set direct_gate_nets  {}
set direct_gate_sizes {10 ICGx3_ASAP7_75t_R 20 ICGx4_ASAP7_75t_R}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net   [[$inst findITerm GCLK] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > $direct_gate_limit} {
    continue
  }
  foreach {fanout size} $direct_gate_sizes {
    if {$sinks <= $fanout} {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  lappend direct_gate_nets [$net getName]
}

foreach net_name $direct_gate_nets {
  cts::set_skip_clock_nets [[ord::get_db_block] findNet $net_name]
}
utl::info FLW 30 "[llength $direct_gate_nets] clock gates drive their registers directly."
