# ============================================================================
# cts_pre.tcl : clock wires and macro clock pins before CTS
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
