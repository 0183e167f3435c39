# ==============================================================================
# eco_repair.tcl : repair and route of a routed block
# ==============================================================================

set out_dir $::env(ECO_RESULTS_DIR)
file mkdir $out_dir

# ECO_ROUTE is incremental (the changed nets, then a second round on their
# extraction) or full (every signal net again from a new global route).
set route_mode full
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} {
  set route_mode $::env(ECO_ROUTE)
}
if {$route_mode ni {incremental full}} {
  utl::error FLW 942 "ECO_ROUTE is $route_mode, not incremental or full."
}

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

# Masters of the placed cells, by name
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells are locked while the others are legalized: every cell on a clock net,
# so that the tree keeps its pins and its routed wires, and for an
# incremental route every cell that the repair left as it was, so that no
# routed wire meets a pin that moved under it.
proc legalize_around_clock {block {unchanged {}}} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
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
  utl::report "ECO: [llength $locked] cells are locked for legalization."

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

# Incremental route of the changed nets: a first pass alone, and the rest of
# the passes only where it left few markers. Run 28e's first attempt, with
# the repair's neighbours moved under routed wires, still had 2.16 million
# markers 80% into its first pass.
proc route_incremental {drc_file maze_file} {
  set markers [detailed_route_markers $drc_file $maze_file 1]
  utl::report "ECO: first pass of the incremental route, $markers markers."
  if {$markers < 0 || $markers > 20000} {
    return -1
  }
  if {$markers == 0} {
    return 0
  }
  return [detailed_route_markers $drc_file $maze_file 24]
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
proc extract_round {block name} {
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
# First round on the signed-off parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
if {$renamed > 0} {
  extract_round $block eco_input
}

remove_fillers
source $::env(FASTROUTE_TCL)

set pins_before [net_pins $block]
set unchanged   [expr {$route_mode eq "incremental" ? [cell_masters $block] : {}}]
global_route -start_incremental
repair_round
legalize_around_clock $block $unchanged
set changed [changed_nets $pins_before [net_pins $block]]
utl::report "ECO: [llength $changed] nets changed and get new guides."
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set markers -1
if {$route_mode eq "incremental"} {

  # Changed nets
  # Repair and legalization have already taken the wires of most changed
  # nets; the rest lose theirs here. An incremental route that has not
  # converged gives way to the full route.
  utl::report "ECO: [destroy_wires $block $changed] changed nets lose their wires here."
  set markers [route_incremental $::env(REPORTS_DIR)/eco_route_drc.rpt \
                 $out_dir/eco_maze.log]
  utl::report "ECO: incremental route of the first round, $markers markers."

  # Second round on the route's own extraction
  if {$markers == 0} {
    extract_round $block eco_round_1

    set pins_before [net_pins $block]
    set unchanged   [cell_masters $block]
    global_route -start_incremental
    repair_round
    legalize_around_clock $block $unchanged
    set changed [changed_nets $pins_before [net_pins $block]]
    utl::report "ECO: [llength $changed] nets changed in the second round."
    global_route -end_incremental

    utl::report "ECO: [destroy_wires $block $changed] changed nets lose their wires here."
    set markers [route_incremental $::env(REPORTS_DIR)/eco_route_drc.rpt \
                   $out_dir/eco_maze_2.log]
    utl::report "ECO: incremental route of the second round, $markers markers."
  }

  if {$markers != 0} {
    utl::warn FLW 944 "ECO: the incremental route did not finish clean; the block is routed in full."
  }
}

if {$markers != 0} {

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

  set markers [route_full $block]
  utl::report "ECO: full route, $markers markers."
}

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
