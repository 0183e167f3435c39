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
read_sdc $::env(VIEW_SDC)

source $::env(SET_RC_TCL)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Before routing only the grid's layers hold shapes, so every routing layer up
# to the top one is obstructed from the core's lower edge to the top of the
# die. The pins lie in the margin below the core and stay open.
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
