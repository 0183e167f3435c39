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
