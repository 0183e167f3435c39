# ==============================================================================
# final_timing.tcl : routed timing of one mode at every corner
# ==============================================================================

set mode        $::env(SIGNOFF_MODE)
set out_dir     $::env(CHECK_REPORT_DIR)
set excerpt_dir $::env(EXCERPT_DIR)
file mkdir $out_dir $excerpt_dir

# ------------------------------------------------------------------------------
# Design, libraries and parasitics
# ------------------------------------------------------------------------------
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

# Each corner gets the parasitics explicitly; a single read_spef left the fast
# corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
foreach sdc_file $::env(CHECK_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1. In the
# shift mode the constant moves from the scan enable port to the scan flops'
# SE pins, so that the clock gates pass the clock as they do in silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

  # The scan enable is constant in the shift mode, as in sign-off, so its own
  # paths to the clock gates are not timed. Freed above only for the gates'
  # sake, it otherwise read a hold miss of 58 ps in run 32e: its ring_clk
  # budget launched at ring_clk's mean arrival and captured at a clk gate.
  set_false_path -from [get_ports $::env(SCAN_ENABLE_PORT)]
}

# ------------------------------------------------------------------------------
# Slack at each corner
# ------------------------------------------------------------------------------
proc slack_figures {corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

set summary [open $out_dir/timing_$mode.txt w]
puts $summary [format "%-6s %-6s %-6s %10s %12s %8s" mode corner check worst_ps total_ps failing]
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    lassign [slack_figures $corner $delay] worst total failing
    set line [format "%-6s %-6s %-6s %10.1f %12.1f %8d" $mode $corner $check $worst $total $failing]
    puts $summary $line
    utl::report "FINAL $line"

    report_checks -path_delay $delay -scenes $corner -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 \
      > $excerpt_dir/${check}_${mode}_$corner.rpt
    report_checks -path_delay $delay -scenes $corner -group_path_count 20 -format end \
      > $out_dir/${check}_end_${mode}_$corner.rpt
  }
}

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/electrical_$mode.rpt
set electrical [open $out_dir/electrical_$mode.rpt r]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
puts $summary "electrical violations $violations"
utl::report "FINAL $mode electrical violations $violations"

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    set line [format "clock %s %s mean arrival %.1f" [get_name $clock] $corner \
                [mean_clock_arrival [get_name $clock] $corner]]
    puts $summary $line
    utl::report "FINAL $mode $line"
  }
}
report_clock_skew > $out_dir/clock_skew_$mode.rpt
close $summary
