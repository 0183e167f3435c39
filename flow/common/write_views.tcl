# ==============================================================================
# write_views.tcl : abstract LEF and one corner's timing view
# ==============================================================================

set design  $::env(DESIGN_NAME)
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Design and one corner
# ------------------------------------------------------------------------------
# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
read_db $::env(VIEW_ODB)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The views come from the functional mode without port drivers, because
# write_timing_model counts a driver into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW)  1

# A routed block is timed on its extracted parasitics with its tree
# propagated, a placed one on placement estimates with an ideal clock.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
}
read_sdc $::env(VIEW_SDC)

if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Input slew
# ------------------------------------------------------------------------------
# The clock inputs are the source ports of the SDC's clocks, so ring_clk
# counts at the top, and every other signal input is a data input.
set data_inputs  [all_inputs -no_clocks]
set clock_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $data_inputs $port] < 0} {
    lappend clock_inputs $port
  }
}

# The data inputs' setup checks are taken at the slew that the view then
# sets as their limit, and their hold checks at an ideal edge, so that the
# parent's timing holds for every slew within the limit. An INVx1 within
# 15 um of a tile pin gave at most 74.3 ps at SS in run 35's top.
set data_slew_limit 80
set_input_transition -max $data_slew_limit $data_inputs
set_input_transition -min 0                $data_inputs

# A clock input takes the sign-off clocks check's limit on register clock
# pins, 60 ps in ASAP7, since the SDC sets no clock slew limit of its own.
set clock_slew_limit 60

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
set lib_file $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $lib_file

# Input slew limits
# The model sets no slew limit, so each input pin, and the bus that holds
# it, gets its limit written after its direction. Supply pins get none.
set slew_limits [dict create]
foreach port $data_inputs {
  set name [get_full_name $port]
  dict set slew_limits $name $data_slew_limit
  regsub {\[[0-9]+\]$} $name {} bus_name
  dict set slew_limits $bus_name $data_slew_limit
}
foreach port $clock_inputs {
  dict set slew_limits [get_full_name $port] $clock_slew_limit
}

set channel [open $lib_file r]
set lines [split [read $channel] "\n"]
close $channel

set limited {}
set pin_name ""
foreach line $lines {
  lappend limited $line
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin_name
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $slew_limits $pin_name]} {
    lappend limited "${indent}max_transition : [dict get $slew_limits $pin_name];"
  }
}

set channel [open $lib_file w]
puts -nonewline $channel [join $limited "\n"]
close $channel

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every routing layer up to the top one is obstructed from the core's lower
# edge to the top of the die. Wires in the pin margin below the core are
# obstructed by their own shapes, which leaves each pin open at the die edge.
if {$corner eq [lindex $::env(CORNERS) 0]} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set tech  [[ord::get_db] getTech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} {
      continue
    }
    odb::dbObstruction_create $block $layer \
      [$die xMin] [$core yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $out_dir/$design.lef
}
