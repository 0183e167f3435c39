# ============================================================================
# grt_pre.tcl : clock spacing rules and layer capacity before global route
# ============================================================================

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# The tree builder gives the root net of every gated branch a double-spacing
# rule. At the spine's upper edge, under the tiles' pin rows, global routing
# could not honour it and pushed two of those nets into gcells with no
# capacity (5,400 of 6,300 overflow); it then drops the rule by itself and
# starts its congestion iterations again. The rule is dropped here instead.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 40 "Released the spacing rule of $released clock nets."

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# The platform derates every layer by 25%. The spine's horizontal capacity is
# least beside the feeder's register files, which block M1 to M4, and about
# 800 gcells there stayed one or two tracks over. The upper layers, where pin
# access takes nothing, are derated less; M2 and M3 keep the platform's value.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# ----------------------------------------------------------------------------
# Repair at this stage
# ----------------------------------------------------------------------------

# The stage's own repair is skipped, because it repairs hold as well, and
# hold is left to the ECO on the extracted parasitics. grt_post.tcl repairs
# slew, capacitance and setup on the global route's estimate instead.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# ----------------------------------------------------------------------------
# Congestion iterations
# ----------------------------------------------------------------------------

# A rebuild of run 22 from the same files (run 25) matched it through the
# clock tree but still had 9 overflows in five gcells beside a register
# file's pin edge after the flow's default 30 congestion iterations, where run 22
# had ended with none, so the iterations do not repeat exactly. Keeping the
# overflow is no way out: the flow's later incremental routes stop on it
# (GRT-0116). The stage therefore gets 100 iterations.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 5 -verbose"
