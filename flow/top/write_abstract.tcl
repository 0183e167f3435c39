# ============================================================================
# write_abstract.tcl : abstract LEF of the routed top level
# ============================================================================

read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Supply pin layer
# ----------------------------------------------------------------------------

set supply_level 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    error "write_abstract.tcl: no $net_name pin"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer below the supply pins is obstructed over the core: M1
# to M7 for the signal routing and M8 for the power straps, which are not
# pins. The ring between core and die, where the signal pins sit on three
# edges, is obstructed by its own shapes, which leaves each pin open at the
# die edge.
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level >= $supply_level} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

set lef_file $::env(VIEW_LEF)
write_abstract_lef $lef_file

# ----------------------------------------------------------------------------
# Supply layer left open
# ----------------------------------------------------------------------------

# write_abstract_lef also obstructs M9 with the straps, which would cover
# the supply pins that the parent reaches from above. Every M9 shape is a
# supply pin, so the M9 obstruction is taken out of the file.
set supply_layer [[$tech findRoutingLayer $supply_level] getName]

set channel [open $lef_file r]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set in_obstructions 0
set dropping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set dropping [expr {$layer_name eq $supply_layer}]
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set dropping 0
  }
  if {!$dropping} {
    lappend kept $line
  }
}

set channel [open $lef_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel
utl::report "LEF written to $lef_file, $supply_layer left open"
