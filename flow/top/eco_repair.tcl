# ==============================================================================
# eco_repair.tcl : electrical, setup and hold repair on the routed top
# ==============================================================================

set out_dir    $::env(ECO_RESULTS_DIR)
set script_dir [file dirname [file normalize [info script]]]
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

# ------------------------------------------------------------------------------
# Misses before the repair
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Net connections before the repair
# ------------------------------------------------------------------------------
# A net whose pins change or move gets a new guide. Each net is summarized by
# its pins and their instances' locations and masters.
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
set pins_before [net_pins $block]

# ------------------------------------------------------------------------------
# Legalization around the clock tree
# ------------------------------------------------------------------------------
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

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Setup repair keeps 10 ps for the detours of the rerouted nets.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin

# The don't-use list bars every *xp* cell, the platform's delay cells among
# them. Hold repair takes them again, as after the clock tree: one delay cell
# does the work of three or four buffers, and the spine beside the register
# files has no room for thousands of buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

report_worst_slack -max
report_worst_slack -min

legalize_around_clock $block

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------
set pins_after [net_pins $block]
set changed 0
dict for {name items} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
    continue
  }
  incr changed
}
utl::report "ECO: $changed nets changed and get new guides."

global_route -end_incremental

# ------------------------------------------------------------------------------
# Design repair on the new cells
# ------------------------------------------------------------------------------
# The nets that the repair above made have no extracted parasitics: after run
# 16's ECO, nine nets of 15 to 17 loads read 0.41 ns against 0.32. Design
# repair therefore runs again on placement estimates, since on global-route
# estimates it stops with RSZ-0074 on a net of the incremental route. Setup
# and hold are not repaired again on estimates: in run 23 the global-route
# estimate read hold 66 ps worse than the extraction had after the repair
# above, and its repair left global routing over capacity.
global_route -start_incremental
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
legalize_around_clock $block
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# The repaired database with its new guides, for analysis of the estimates
write_db $out_dir/6_0_repaired.odb

# ------------------------------------------------------------------------------
# Full route
# ------------------------------------------------------------------------------
# Every signal wire is destroyed, the clock tree's too, and the whole top is
# routed again from a new global route. An incremental detailed route of only
# the changed nets stopped in its third pass with DRT-1231 on the scan-enable
# pin of an unchanged flop beside a new hold buffer. A full detailed route on
# the incremental global route's guides stalled near 1,200 violations in runs
# 23 and 24; in run 26e, two thirds of the 2,815 markers after its third pass
# lay in one 25 um square of the feeder below register file g_bank[4]. The
# incremental global route runs none of the congestion iterations with which
# the flow's global route clears its overflow.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "ECO: $destroyed nets are routed again."

# Global route with the flow's layer capacities and congestion iterations
source $script_dir/grt_pre.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# The full route is most of the stage's time, so it takes 12 threads. Its
# markers are written after every pass.
set_thread_count 12
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $out_dir/eco_maze.log -drc_report_iter_step 1 -verbose 1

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
set drc_file [open $::env(REPORTS_DIR)/eco_route_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
if {$unrouted > 0 || $markers > 0} {
  utl::error FLW 941 "The repaired block has $unrouted unrouted nets and $markers routing violations."
}

write_db  $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
