# ============================================================================
# clock_report.tcl : latency, skew and common paths of clk
# ============================================================================

set out_dir $::env(CHECK_REPORT_DIR)
file mkdir $out_dir

source [file join [file dirname [file normalize [info script]]] clock_sinks.tcl]

# ----------------------------------------------------------------------------
# Design, libraries and parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
read_db $::env(CHECK_ODB)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built  1
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$routed} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
}
foreach sdc_file $::env(CHECK_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# Without extracted parasitics the report takes the global route's where the
# database holds its guides, and the placement estimate before it.
if {!$routed} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guided 1
      break
    }
  }
  if {$guided} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set report [open $out_dir/clock_clk.txt w]

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------

# A register's group is the clock gate that its clock passes, found by walking
# from its clock pin up through buffers and inverters; ungated registers hang
# on the root.
proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gated
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ungated
}

set tile_insertion(slow) [tile_insertion_delay $::env(TILE_SLOW_LIB)]
set tile_insertion(fast) [tile_insertion_delay $::env(TILE_FAST_LIB)]

sta::worst_slack_cmd max
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]

set groups [dict create]
dict for {pin corners} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  dict set groups [clock_group $iterm] $pin 1
}

set boundary_pins [boundary_clock_pins $block $latencies]

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc summary {label values} {
  if {[llength $values] == 0} {
    return [format "  %-24s %6d" $label 0]
  }
  set mean [average $values]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "  %-24s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] \
            $mean $low $high [expr {$high - $low}]]
}

foreach corner $::env(CORNERS) {
  puts $report "Clock clk at $corner, rising arrival in ps (count, mean, minimum, maximum, spread)"
  set all {}
  foreach group {ungated gated} {
    set values {}
    if {[dict exists $groups $group]} {
      foreach pin [dict keys [dict get $groups $group]] {
        lappend values [sta::time_sta_ui [dict get $latencies $pin $corner]]
      }
    }
    lappend all {*}$values
    puts $report [summary "$group registers" $values]
  }
  puts $report [summary "top registers" $all]

  set files {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
      lappend files [clk_arrival [sta::find_pin "[$inst getName]/rclk"] $corner]
    } elseif {$master eq "selenge_tile"} {
      lappend tiles [expr {[clk_arrival [sta::find_pin "[$inst getName]/clk"] $corner] + $tile_insertion($corner)}]
    }
  }
  puts $report [summary "register file clocks" $files]
  puts $report [summary "tile registers" $tiles]

  set boundary {}
  foreach pin $boundary_pins {
    if {[dict exists $latencies $pin $corner]} {
      lappend boundary [sta::time_sta_ui [dict get $latencies $pin $corner]]
    }
  }
  puts $report [summary "tile boundary registers" $boundary]

  # Shared part of every clk path
  set spine_root [sta::find_pin clock_spine_root/Y]
  if {$spine_root eq "NULL" || $spine_root eq ""} {
    puts $report "  no spine root buffer clock_spine_root"
    puts $report ""
    continue
  }
  set common [clk_arrival $spine_root $corner]
  puts $report [format "  %-24s %6s %9.1f" "spine root output" "" $common]

  # Budgets of the specification's clocking section
  set mean [average $all]
  puts $report [format "  %-40s %9.1f" "latency less the spine root output" [expr {$mean - $common}]]
  puts $report [format "  %-40s %+9.1f" "tiles against the boundary registers" \
                  [expr {[average $tiles] - [average $boundary]}]]
  puts $report [format "  %-40s %9.1f" "spread of the top registers" \
                  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $report [format "  %-40s %+9.1f %+9.1f" "register file clocks against the mean" \
                  [expr {[tcl::mathfunc::min {*}$files] - $mean}] [expr {[tcl::mathfunc::max {*}$files] - $mean}]]
  puts $report ""
}

# ----------------------------------------------------------------------------
# Tile tree
# ----------------------------------------------------------------------------

# Each tile's clock pin at both corners, and the route of every net between
# the spine root and the pins: length on each layer from the global route's
# guides, where the database holds them.
puts $report "Tile tree: clock pin arrival at each corner (ps), and each net's guide length by layer (um)"
set tile_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "selenge_tile"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/clk"]
  set line [format "  %-12s" [$inst getName]]
  foreach corner $::env(CORNERS) {
    append line [format " %8.1f" [clk_arrival $pin $corner 0]]
  }
  puts $report $line
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && ![dict exists $tile_nets [$net getName]]} {
    dict set tile_nets [$net getName] $net
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] eq "clock_spine_root"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {name net} $tile_nets {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set line [format "  %-24s" $name]
  foreach layer [lsort [dict keys $lengths]] {
    append line [format " %s %6.1f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
  }
  puts $report $line
}
puts $report ""

# ----------------------------------------------------------------------------
# Common part of the worst setup paths
# ----------------------------------------------------------------------------

# The common part of a path's clocks ends at the last pin that the launch
# and the capture clock paths share. A path's pins run from its end back to
# the clock port.
puts $report "Ten worst setup paths of clk at slow (ps): slack, launch and capture latency, common part, launch, capture, last common pin"
sta::worst_slack_cmd max
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                    -endpoint_path_count 1 -sort_by_slack] {
  if {![$path_end is_path_delay] && [$path_end target_clk] ne "NULL"
      && [get_name [$path_end target_clk]] eq "clk"} {
    lappend ends $path_end
  }
}
set listed 0
foreach path_end [lsort -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : ([$a slack] > [$b slack] ? 1 : 0)}}}} $ends] {
  if {$listed == 10} {
    break
  }
  set launch  [lreverse [[$path_end path] pins]]
  set capture [lreverse [[$path_end target_clk_path] pins]]

  # The launch register is the first cell on the path that is no clock cell.
  set launch_pin ""
  foreach pin $launch {
    set inst [$pin instance]
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match ICG* $cell]} {
      set launch_pin $pin
      break
    }
  }

  # Paths launched by ring_clk or from a port are left out.
  if {$launch_pin eq "" || [clk_arrival $launch_pin slow 0] eq ""} {
    continue
  }
  incr listed

  set common ""
  foreach pin $launch {
    if {$pin eq $launch_pin} {
      break
    }
    if {$pin in $capture} {
      set common $pin
    }
  }

  puts $report [format "  %7.1f %7.1f %7.1f %7.1f  %s -> %s  at %s" \
    [sta::time_sta_ui [$path_end slack]] \
    [clk_arrival $launch_pin slow 0] \
    [clk_arrival [lindex $capture end] slow 0] \
    [expr {$common eq "" ? 0.0 : [clk_arrival $common slow 0]}] \
    [get_full_name $launch_pin] \
    [get_full_name [$path_end pin]] \
    [expr {$common eq "" ? "none" : [get_full_name $common]}]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Clock-gate enables
# ----------------------------------------------------------------------------

# Every enable path with less than 50 ps of setup slack at slow, grouped by
# the gate's kind (its instance name with the indices taken out). Each line
# gives the gate's clock arrival against that of the register that launches.
set gate_cells   [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set enable_pins  [get_pins -of_objects $gate_cells -filter "name == ENA"]
set enable_limit 50.0
set gate_paths   [find_timing_paths -path_delay max -scenes slow -to $enable_pins \
                    -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $enable_limit -sort_by_slack]

set kinds [dict create]
foreach path_end $gate_paths {
  set launch  [lreverse [[$path_end path] pins]]
  set capture [lreverse [[$path_end target_clk_path] pins]]
  set launch_pin ""
  foreach pin $launch {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match ICG* $cell]} {
      set launch_pin $pin
      break
    }
  }
  set gate_name [get_full_name [[lindex $capture end] instance]]
  regsub -all {\[[0-9]+\]} $gate_name {[*]} kind
  set launch_arrival [expr {$launch_pin eq "" ? "" : [clk_arrival $launch_pin slow 0]}]
  set gate_arrival   [clk_arrival [lindex $capture end] slow 0]
  dict lappend kinds $kind [list [sta::time_sta_ui [$path_end slack]] $launch_arrival $gate_arrival \
                              [expr {$launch_pin eq "" ? "port" : [get_full_name $launch_pin]}] $gate_name]
}

puts $report "Clock-gate enable paths with less than $enable_limit ps of setup slack at slow: [llength $gate_paths]"
puts $report "  (slack, launch clock, gate clock, gate against launch, launch, gate)"
dict for {kind paths} $kinds {
  set worst [tcl::mathfunc::min {*}[lmap entry $paths {lindex $entry 0}]]
  puts $report [format "  %-72s %4d paths, worst %7.1f" $kind [llength $paths] $worst]
  foreach entry $paths {
    lassign $entry slack launch_arrival gate_arrival launch_name gate_name
    if {$launch_arrival eq ""} {
      puts $report [format "    %7.1f %7s %7.1f %7s  %s -> %s" $slack "" $gate_arrival "" $launch_name $gate_name]
    } else {
      puts $report [format "    %7.1f %7.1f %7.1f %+7.1f  %s -> %s" $slack $launch_arrival $gate_arrival \
                      [expr {$gate_arrival - $launch_arrival}] $launch_name $gate_name]
    }
  }
}
puts $report ""

# ----------------------------------------------------------------------------
# Hold cells on setup-critical paths
# ----------------------------------------------------------------------------

# A hold cell is a cell that hold repair added (named holdN). Its setup slack
# is the worst setup slack through its output, which get_property gives in ps.
set bins [dict create 0 0 25 0 50 0 100 0]
set hold_cells 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_cells
  set output [sta::find_pin "[$inst getName]/Y"]
  set slack  [get_property $output slack_max]
  foreach limit {0 25 50 100} {
    if {$slack < $limit} {
      dict incr bins $limit
    }
  }
}
puts $report "Hold cells: $hold_cells, of which on paths with less setup slack at SS than"
foreach limit {0 25 50 100} {
  puts $report [format "  %4d ps  %6d" $limit [dict get $bins $limit]]
}
close $report

set channel [open $out_dir/clock_clk.txt r]
puts [read $channel]
close $channel
