# ============================================================================
# report_place.tcl : slow-corner timing and cell figures of a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Figures are taken in the functional mode, scan ports included.
set ::SIGNOFF_MODE func
read_sdc $::env(SELENGE_TOP_SDC)
read_sdc $::env(SELENGE_TOP_SCAN_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------

# Macros, taps and fill are left out of the counts.
set cells     0
set flops     0
set area      0.0
set flop_area 0.0
array set threshold_count {L 0 R 0 SL 0}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }

  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]

  if {[$master isSequential]} {
    incr flops
    set flop_area [expr {$flop_area + $cell_area}]
  }

  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr threshold_count($flavour)
  }
}

puts ""
puts "Cell figures of $stage (standard cells only)"
puts [format "  %-24s %10d" "cells" $cells]
puts [format "  %-24s %10d" "sequential cells" $flops]
puts [format "  %-24s %10.1f um2" "cell area" $area]
puts [format "  %-24s %10.1f um2" "sequential area" $flop_area]
foreach flavour {L R SL} {
  puts [format "  %-24s %10d  %5.1f %%" "cells of flavour $flavour" \
    $threshold_count($flavour) [expr {100.0 * $threshold_count($flavour) / max($cells, 1)}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

puts ""
puts "Timing of $stage at the slow corner, functional mode"
report_units
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 12 -format end -digits 1
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# ----------------------------------------------------------------------------
# Failing endpoints by unit
# ----------------------------------------------------------------------------

array set failing {}
array set worst   {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [$path_end pin]]
  set unit     [lindex [split $endpoint /] 0]
  set slack    [sta::time_sta_ui [$path_end slack]]
  incr failing($unit)
  if {![info exists worst($unit)] || $slack < $worst($unit)} {
    set worst($unit) $slack
  }
}

puts ""
puts "Failing setup endpoints of $stage by unit"
foreach unit [lsort [array names failing]] {
  puts [format "  %-24s %8d  worst %8.1f ps" $unit $failing($unit) $worst($unit)]
}
