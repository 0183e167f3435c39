# ============================================================================
# clock_sinks.tcl : clock arrival queries for the top's tree
# ============================================================================

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising clk arrival at a timing pin, midway between early and late, in ps.
# Paths are only there once timing is up to date after an edit. The update
# frees the search's path ends, so a caller that holds them passes update 0.
proc clk_arrival {pin corner {update 1}} {
  if {$update} {
    sta::worst_slack_cmd max
  }
  set vertex   [lindex [$pin vertices] end]
  set by_clock [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $by_clock clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $by_clock clk $corner]]
}

# Insertion delay of the tile's registers from its Liberty view: the rising
# max_clock_tree_path arc of its clk pin, in ps. It lies within about 5 ps of
# the routed tile's mean register arrival, from which the tile's own port
# budgets count. (The tree builder takes the mean of the rising and falling
# arcs, about 20 ps more.)
proc tile_insertion_delay {liberty_file} {
  set text  [read [open $liberty_file]]
  set start [string first {pin("clk")} $text]
  set arc   [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $arc < 0} {
    utl::error FLW 23 "no max_clock_tree_path arc on clk in $liberty_file"
  }
  set at [string first cell_rise $text $arc]
  regexp -start $at {values\("([-0-9.eE]+)"\)} $text -> value
  return $value
}

# ----------------------------------------------------------------------------
# Registers at the tile boundary
# ----------------------------------------------------------------------------

proc buffer_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Clock pins of the top's registers that drive a tile's inputs or load its
# outputs, directly or through buffers and inverters. The latencies are those
# of ::clock_arrival::latencies for clk.
proc boundary_clock_pins {block latencies} {
  set clock_pin_of [dict create]
  foreach pin [dict keys $latencies] {
    dict set clock_pin_of [sta::get_full_name [$pin instance]] $pin
  }

  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "selenge_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }

      # Tile input: back along the driver chain
      if {[$iterm isInputSignal]} {
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set driver_inst [$driver getInst]
          set name [sta::get_full_name [sta::find_instance [$driver_inst getName]]]
          if {[dict exists $clock_pin_of $name]} {
            dict set found [dict get $clock_pin_of $name] 1
            break
          }
          if {![buffer_cell $driver_inst]} {
            break
          }
          set net [[$driver_inst findITerm A] getNet]
        }
        continue
      }

      # Tile output: forward through buffer loads
      set queue [list $net]
      while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          set name [sta::get_full_name [sta::find_instance [$load_inst getName]]]
          if {[dict exists $clock_pin_of $name]} {
            dict set found [dict get $clock_pin_of $name] 1
          } elseif {[buffer_cell $load_inst]} {
            lappend queue [[$load_inst findITerm Y] getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Mean arrival of some registers at one corner, in ps
proc mean_latency {latencies pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sta::time_sta_ui [dict get $latencies $pin $corner]]}]
  }
  return [expr {$total / [llength $pins]}]
}
