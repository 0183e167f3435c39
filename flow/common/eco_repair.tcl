# ==============================================================================
# eco_repair.tcl : repair and route of a routed block
# ==============================================================================

set out_dir $::env(ECO_RESULTS_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Design, libraries and parasitics
# ------------------------------------------------------------------------------
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}

# The flow's constraints, with scan_en free, so that both modes are repaired.
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# New and changed nets are estimated from the layers' resistance and
# capacitance until they are routed.
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# A net that bears an instance's name breaks the SPEF reader, which takes the
# net's nodes for the instance's pins (STA-1652 on the tile clock tree's root
# and half nets in run 28, whose tiles then read 88 ps early). Such a net
# gets the suffix _net, and the routed block is extracted again before the
# repair, since the signed-off parasitics no longer match it.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::report "ECO: $renamed nets renamed apart from instances."

# ------------------------------------------------------------------------------
# Misses before the repair
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
# Each net summarized by its pins and their instances' locations and masters
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Nets whose pins changed or moved between two summaries
proc changed_nets {before after} {
  set names {}
  dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
      lappend names $name
    }
  }
  return $names
}

# Every cell on a clock net is locked while the others are legalized, so that
# the tree keeps its pins and its routed wires.
proc legalize_around_clock {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  utl::report "ECO: [llength $locked] cells on clock nets are locked."

  detailed_placement
  check_placement -verbose

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Electrical, setup and hold repair on the loaded parasitics. Setup repair
# keeps 10 ps for the detours of the rerouted nets. Hold repair keeps 20 ps of
# setup slack at every cell it adds, so that its delay goes on the short
# path's own branch; in run 27e a 107 ps delay cell sat at the data pin of
# the worst setup endpoint. The don't-use list bars every *xp* cell, the
# platform's delay cells among them, and hold repair takes them again: one
# delay cell does the work of three or four buffers.
proc repair_round {} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin 10

  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 20
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

  report_worst_slack -max
  report_worst_slack -min
}

# Routing markers in a report of the detailed router
proc marker_count {file} {
  if {![file exists $file]} {
    return -1
  }
  set channel [open $file r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

proc destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Detailed route of the nets without wires, on their guides. A stop of the
# router (DRT-1231, a pin without access) counts as a failed route, and so do
# markers left after the last pass.
proc detailed_route_markers {drc_file maze_file {passes 64}} {
  file delete $drc_file
  if {[catch {detailed_route -output_drc $drc_file -output_maze $maze_file \
                -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1} message]} {
    utl::warn FLW 943 "ECO: the detailed route stopped: $message"
    return -1
  }
  return [marker_count $drc_file]
}

# Every signal wire is destroyed, the clock tree's too, and the whole block is
# routed again from a new global route with the flow's layer capacities and
# congestion iterations.
proc route_full {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  utl::report "ECO: [destroy_wires $block $names] nets are routed again in full."

  if {[info exists ::env(ECO_GRT_TCL)] && $::env(ECO_GRT_TCL) ne ""} {
    source $::env(ECO_GRT_TCL)
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  return [detailed_route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt \
            $::env(ECO_RESULTS_DIR)/eco_maze.log]
}

# Extraction of the routed block, read back at every corner
proc extract_again {block name} {
  set spef $::env(ECO_RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}

# ------------------------------------------------------------------------------
# Repair on the signed-off parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
if {$renamed > 0} {
  extract_again $block eco_input
}

remove_fillers
source $::env(FASTROUTE_TCL)

set pins_before [net_pins $block]
global_route -start_incremental
repair_round
legalize_around_clock $block
set changed [changed_nets $pins_before [net_pins $block]]
utl::report "ECO: [llength $changed] nets changed and get new guides."
global_route -end_incremental

# ------------------------------------------------------------------------------
# Design repair on the new cells
# ------------------------------------------------------------------------------
# The nets that the repair made have no extracted parasitics: after run 16's
# ECO, nine nets of 15 to 17 loads read 0.41 ns against 0.32. Design repair
# therefore runs again on placement estimates, since on global-route
# estimates it stops with RSZ-0074 on a net of the incremental route.
global_route -start_incremental
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
legalize_around_clock $block
global_route -end_incremental -allow_congestion

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The block is routed in full. A detailed route of only the changed nets on
# the routed database failed three ways: DRT-1231 on an unchanged flop's pin
# (run 17), 39,427 markers after a first pass that rerouted the nets near
# the changed cells, and in run 28e, with every unchanged cell locked, 2.73
# million markers after its first pass, segments that the router read as
# reversed, and a crash (signal 11) after a broken connection on scan_in[19].
set markers [route_full $block]
utl::report "ECO: full route, $markers markers."

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Every signal net with two pins or more has wires, and the router left no
# violation.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0 || $markers != 0} {
  utl::error FLW 941 "The repaired block has $unrouted unrouted nets and $markers routing violations."
}

write_db  $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
