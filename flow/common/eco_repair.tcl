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

# A net that bears an instance's name breaks the SPEF reader, which takes the
# net's nodes for the instance's pins (STA-1652 on the tile clock tree's root
# and half nets in run 28, whose tiles then read 88 ps early). Such a net
# gets the suffix _net and keeps its placement estimate until it is routed
# again.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::report "ECO: $renamed nets renamed apart from instances."

# Fillers leave before the parasitics are estimated, since the resizer stops
# with EST-0104 on any change of the database between the estimate and its
# first command.
remove_fillers

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
# New and changed nets are estimated from the layers' resistance and
# capacitance until they are routed. The placement estimate is made for every
# net and the extracted parasitics are then read over it, so that each net
# that the repair leaves alone keeps its extraction and each net that it makes
# or changes gets an estimate. Run 28e's repair read its new nets with no wire
# at all (EST-0027): setup met +10.6 ps, and its buffered feeder nets came
# back at 426 ps of slew once routed.
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
estimate_parasitics -placement
read_extraction $::env(ECO_INPUT_SPEF)

# The flow's constraints, with scan_en free, so that both modes are repaired.
# They are read once the extraction is in, because the port budgets count
# from the registers' mean clock arrival at the time of reading. Read before
# the parasitics, as until run 35e, about 290 port-path endpoints of the top
# sat up to 14.7 ps at SS and 4.5 ps at FF away from sign-off's timing.
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# A load that the SDC sets after the extraction is timed wrongly until the
# extraction is read again.
read_extraction $::env(ECO_INPUT_SPEF)

# The tile's timing views hold its late derate of 1.05 in every arc, and the
# top's early derate of 0.95 then comes on top of it, so the top reads the
# hold of each tile output about 5% of its clock-to-output better than flat
# timing does: in run 52 flat timing missed hold by 0.3 ps at
# u_tile_2/lo_llr[3], where the top read +8.1 ps. Each tile instance
# therefore takes an early derate of 0.95 / 1.05 in place of the top's 0.95,
# which counts its arcs at their nominal delay times 0.95. The tile has no
# such instance.
set tile_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "selenge_tile"} {
    lappend tile_instances [$inst getName]
  }
}
if {[llength $tile_instances] > 0} {
  set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] [get_cells $tile_instances]
}
utl::report "ECO: [llength $tile_instances] tile instances take the early derate 0.95 / 1.05."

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

# Global-route guides of every net, by name
proc net_guides {block} {
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend items [list [$guide getLayer] [$guide getViaLayer] \
                       [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                       [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides [$net getName] $items
  }
  return $guides
}

# The saved guides go back on every net that is not in the changed list
proc restore_guides {block guides changed} {
  set skip [dict create]
  foreach name $changed {
    dict set skip $name 1
  }

  set restored 0
  dict for {name items} $guides {
    set net [$block findNet $name]
    if {[dict exists $skip $name] || [llength $items] == 0 || $net eq "NULL"} {
      continue
    }
    $net clearGuides
    foreach item $items {
      lassign $item layer via_layer x_min y_min x_max y_max congested terminal jumper
      set guide [odb::dbGuide_create $net $layer $via_layer \
                   [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $guide setIsConnectedToTerm $terminal
      $guide setIsJumper $jumper
    }
    incr restored
  }
  return $restored
}

# Masters of every placed cell, by name
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Only the cells that the repair added or resized are legalized: every other
# cell is locked, and so is every cell on a clock net, so that the tree and
# the unchanged nets keep their pins, and with them the base route's guides.
# In run 32e only the clock cells were locked, and legalization moved enough
# others that 4,862 nets took new routes; 26 of their pins ended over the
# slew limit on routes 20 to 37% longer than the base route's. The clock
# buffers that this ECO adds are legalized with the other new cells.
set ::eco_clock_buffers {}

proc legalize_new_cells {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $::eco_clock_buffers} {
      continue
    }
    set name [$inst getName]
    set kept [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {!$kept} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set kept 1
          break
        }
      }
    }
    if {$kept} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::report "ECO: [llength $locked] cells are locked while new and resized cells are legalized."

  # In run 49e the legalizer left one of the second repair's buffers, on a
  # wire that crosses a tile, unplaced at its default reach of 27 um; the
  # reach here covers half a tile and its halo, as at the global route.
  detailed_placement -max_displacement {100 100}
  check_placement -verbose

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A register's clock pin over the slew limit gets a buffer of its own beside
# it. In run 28e the tree builder hung two operand port registers on a branch
# net of 119 um, whose far end read 106 ps at every corner against 60.
proc repair_clock_pins {limit buffer_cell} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend pins [list $pin $inst $slew]
    }
  }

  foreach entry $pins {
    lassign $entry pin inst slew
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
                  -buffer_name clock_pin_buffer -net_name clock_pin]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
    lappend ::eco_clock_buffers [$buffer_inst getName]
    utl::report [format "ECO: clock pin %s at %.1f ps gets %s." [get_full_name $pin] $slew [$buffer_inst getName]]
  }
}

# Design repair with test_mode free
# The resizer passes over a net whose driver is constant, and the flow's
# constraints hold test_mode at 0, so the top's test_mode net was never
# repaired: in run 51 it ran 195 um from its port buffer to the ring's reset
# and left two pins at 390 ps against 320. Design repair lifts that hold
# and puts it back after. The tile has no test_mode port.
proc repair_design_free {args} {
  set held [get_ports -quiet test_mode]
  if {[llength $held] > 0} {
    unset_case_analysis $held
  }

  repair_design {*}$args

  if {[llength $held] > 0} {
    set_case_analysis 0 $held
  }
}

# Electrical, setup and hold repair on the loaded parasitics. The setup and
# hold margins cover the change from these parasitics to the new route. Hold
# repair keeps ECO_HOLD_SETUP_MARGIN of setup slack at every cell it adds, so
# that its delay goes on the short path's own branch; in run 27e a 107 ps
# delay cell sat at the data pin of the worst setup endpoint. The don't-use
# list bars every *xp* cell, the platform's delay cells among them, and hold
# repair takes them again: one delay cell does the work of three or four
# buffers.
proc repair_round {} {
  repair_design_free -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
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

# ------------------------------------------------------------------------------
# Repair on the signed-off parasitics
# ------------------------------------------------------------------------------
set guides_before [net_guides $block]
set pins_before   [net_pins $block]
set masters       [cell_masters $block]
repair_clock_pins $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_BUFFER)
repair_round
legalize_new_cells $block $masters
set changed [changed_nets $pins_before [net_pins $block]]
utl::report "ECO: [llength $changed] nets changed and get new guides."

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Every signal wire is destroyed, the clock tree's too. A new global route
# gives the changed nets their guides, and every other net gets back the
# guide that the base route followed, before detailed routing. Run 28e's ECO
# kept the new global route for every net, which moved the setup slack from
# +10.6 to -52.2 ps and unbalanced the tiles' clock pins by 48 ps.
set names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
utl::report "ECO: [destroy_wires $block $names] nets are routed again."

source $::env(FASTROUTE_TCL)
if {[info exists ::env(ECO_GRT_TCL)] && $::env(ECO_GRT_TCL) ne ""} {
  source $::env(ECO_GRT_TCL)
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# ------------------------------------------------------------------------------
# Design repair on the new guides
# ------------------------------------------------------------------------------
# Some changed nets follow detours in their new global route that the
# placement estimate did not see: run 30 left 30 pins over the slew limit,
# up to 395 ps, on return-bus nets of 38 fF. Design repair therefore runs
# again with every net estimated from its global route. In run 32e, with no
# margin here, 26 pins still read up to 345.8 ps once routed: their nets had
# moved cells, so they took new routes 20 to 37% longer than the base
# route's, with more of their wire on M3. This repair keeps a margin.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

set pins_before [net_pins $block]
set masters     [cell_masters $block]
repair_design_free -slew_margin $::env(ECO_ROUTE_SLEW_MARGIN)
global_route -start_incremental
legalize_new_cells $block $masters
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
set changed [concat $changed [changed_nets $pins_before [net_pins $block]]]
utl::report "ECO: [llength $changed] nets changed in both repairs."

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# A detailed route of only the changed nets on the routed database failed
# three ways: DRT-1231 on an unchanged flop's pin (run 17), 39,427 markers
# after a first pass that rerouted the nets near the changed cells, and in
# run 28e, with every unchanged cell locked, 2.73 million markers after its
# first pass, segments that the router read as reversed, and a crash
# (signal 11) after a broken connection on scan_in[19]. The incremental
# global route gives no guide to a net made before it starts, and inside it
# setup repair stops with GRT-0703 on a tile pin's net whose route was read
# from the database.
utl::report "ECO: [restore_guides $block $guides_before $changed] nets keep the base route's guides."
set markers [detailed_route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt \
               $::env(ECO_RESULTS_DIR)/eco_maze.log]
utl::report "ECO: detailed route, $markers markers."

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
