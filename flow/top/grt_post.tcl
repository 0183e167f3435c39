# ============================================================================
# grt_post.tcl : design and setup repair on global-route parasitics
# ============================================================================

# The stage's own repair is skipped (grt_pre.tcl), because it repairs hold
# as well; hold stays with the ECO on the extracted parasitics. This hook
# repairs slew, capacitance and setup on the global route's estimate, so that
# the base route leaves the ECO only hold and a few paths.

# ----------------------------------------------------------------------------
# Figures before the repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

utl::report "GRT repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# The detailed route makes a net's wire longer than its global route where it
# detours, and in run 35 two far loads of a return-bus select read 3.8% over
# the slew limit after a repair with a 10% margin. The margins here are 20%
# on slew and 10% on capacitance, as in the ECO's first repair. A buffer that
# placement left 43 um from the nearest of its loads drove that net; the wire
# length bound makes repair split such a wire at its loads.
set grt_repair_slew_margin  20
set grt_repair_cap_margin   10
set grt_repair_wire_length  60

repair_design -slew_margin $grt_repair_slew_margin -cap_margin $grt_repair_cap_margin \
  -max_wire_length $grt_repair_wire_length -verbose

# In run 47 the legalizer left 33 of the repair's buffers unplaced at its
# default reach. A buffer that the repair puts on a wire crossing a tile can
# lie up to 60 um from the nearest row, so the reach here covers half a
# tile and its halo.
set grt_repair_displacement {100 100}

global_route -start_incremental
detailed_placement -max_displacement $grt_repair_displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Setup is repaired with 20 ps of margin for the change from the global
# route's estimate to the extraction.
set grt_repair_setup_margin 20

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_repair_setup_margin -verbose

global_route -start_incremental
detailed_placement -max_displacement $grt_repair_displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ----------------------------------------------------------------------------
# Figures after the repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

utl::report "GRT repair: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Register clock slew
# ----------------------------------------------------------------------------

# The ECO repairs slew on the extracted parasitics, but a clock net that the
# global route took far round cannot be mended there: in run 47 one leaf of
# the stream clock reached 1,884 ps at seven registers, and the run went on
# into the detailed route. The stage therefore stops when a register clock
# pin exceeds the slow library's max_transition, the limit that the design
# repair meets on every other pin.
set clock_slew_limit 320.0

set block        [ord::get_db_block]
set clock_pins   0
set over_limit   0
set worst_slew   0.0
set worst_pin    ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]} {
      continue
    }
    set pin  [sta::find_pin [$iterm getName]]
    set slew [get_property $pin slew_max]
    incr clock_pins
    if {$slew > $clock_slew_limit} {
      incr over_limit
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [$iterm getName]
    }
  }
}

if {$clock_pins == 0} {
  utl::error FLW 43 "Clock slew: no register clock pin found on a clock net."
}
set summary [format "Clock slew: %d of %d register clock pins over %.0f ps, worst %.1f ps at %s" \
  $over_limit $clock_pins $clock_slew_limit $worst_slew $worst_pin]
if {$over_limit > 0} {
  utl::error FLW 42 $summary
}
utl::info FLW 44 $summary

# The detailed route reads the guides from the database; the guide file is
# written again so that it matches them.
write_guides $::env(RESULTS_DIR)/route.guide
