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
set block    [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 40 "Released the spacing rule of $released clock nets."

# ----------------------------------------------------------------------------
# Tile tree
# ----------------------------------------------------------------------------

# The tile tree's nets run from the spine root to the eight tile clock pins,
# about 100 um for each half. Global routing takes nets with a rule first,
# so these nets get one of the default width and spacing. The clock layers
# are M6 and M7 for every net of the top's trees that drives no register:
# in run 38 the west half went on M2 to M7 and the east on M5 and M6, and
# the tiles' registers spread over 70.1 ps.
set tile_rule [$block findNonDefaultRule tile_clock]
if {$tile_rule eq "NULL"} {
  set tile_rule [odb::dbTechNonDefaultRule_create $block tile_clock]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer      [[[ord::get_db] getTech] findLayer $layer_name]
    set layer_rule [odb::dbTechLayerRule_create $tile_rule $layer]
    $layer_rule setWidth   [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}

# Nets from each tile clock pin up through its buffers to the spine root
set tile_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "selenge_tile"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && $net ne [[$block findBTerm clk] getNet]} {
    dict set tile_nets [$net getName] $net
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] eq "clock_spine_root"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {name net} $tile_nets {
  $net setNonDefaultRule $tile_rule
}
utl::info FLW 41 "Tile tree: [dict size $tile_nets] nets routed first."

set_routing_layers -clock M6-M7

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
