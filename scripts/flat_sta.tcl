# ==============================================================================
# flat_sta.tcl : flat timing of the top and its eight tiles
# ==============================================================================
# Run by scripts/flat_sta.sh in sta, one mode and one corner a session.

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set root        $::env(FLAT_ROOT)
set out_dir     $::env(FLAT_OUT)
set tile_count  8
set tile_module selenge_tile
set top_module  selenge_top
set path_count  20

file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
set failures {}

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------
proc figure {name value} {
  puts $::summary "figure $name $value"
  puts "FIGURE $name $value"
}

proc note {text} {
  puts $::summary "note $text"
  puts "NOTE $text"
}

proc fail {reason} {
  lappend ::failures $reason
  puts $::summary "fail $reason"
  puts "FAIL $reason"
}

proc ps {value} {
  return [format %.2f $value]
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The register file has a typical view only; the top's SDC derates it by 10%.
# The platform's own flow suppresses message 1212, which its Liberty files
# repeat for timing groups on output pins.
sta::suppress_msg_id 1212
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The tile's module is defined once and linked under each u_tile_N.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $top_module

for {set tile 0} {$tile < $tile_count} {incr tile} {
  set instance [get_cells -quiet u_tile_$tile]
  if {[llength $instance] != 1
      || [get_property $instance ref_name] ne $tile_module
      || ![get_property $instance is_hierarchical]} {
    fail "u_tile_$tile is not a linked copy of $tile_module"
  }
}
figure leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Paths and registers are named by their partition: top or a tile copy.
set tiles {}
foreach instance [get_cells -quiet -filter "ref_name == $tile_module" *] {
  lappend tiles [get_full_name $instance]
}
set tiles [lsort -dictionary $tiles]
figure tile_copies [llength $tiles]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] instances of $tile_module, not $tile_count"
}

proc region {pin} {
  set name [get_full_name $pin]
  foreach tile $::tiles {
    if {[string first $tile/ $name] == 0} { return $tile }
  }
  return top
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A SPEF node named like net:index whose net shares its name with a tie cell
# is looked up as a pin of that cell and reported missing (message 1652). The
# annotation report below counts what that leaves out, so the message is off.
sta::suppress_msg_id 1652

read_spef $::env(FLAT_TOP_SPEF)
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]
for {set tile 0} {$tile < $tile_count} {incr tile} {
  if {"u_tile_$tile" in $skipped} {
    note "u_tile_$tile read without its SPEF"
    continue
  }
  read_spef -path u_tile_$tile [lindex $::env(FLAT_TILE_SPEFS) $tile]
}

# Drivers without full parasitics are excused only when their net is
# constant (a tie cell) or has no load; any other fails.
proc is_constant_driver {pin} {
  set port [$pin liberty_port]
  if {$port eq "NULL"} { return 0 }
  return [expr {[$port function] in {0 1}}]
}

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

proc find_driver {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} { return $pin }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return [sta::get_port_pin $port] }
  return ""
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set report [open $out_dir/annotation.rpt]
set unannotated 0
set partial     0
set constant    0
set unloaded    0
set missing     {}
set section     ""
while {[gets $report line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    set unannotated $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
    continue
  }
  # Driver lines have one leading space, their unannotated loads two.
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [find_driver $name]
  if {$pin eq ""} {
    lappend missing $name
  } elseif {[is_constant_driver $pin]} {
    incr constant
  } elseif {$section eq "unannotated" && [load_count $pin] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
close $report

figure unannotated_drivers           $unannotated
figure partially_unannotated_drivers $partial
figure excused_constant_drivers      $constant
figure excused_unloaded_drivers      $unloaded
figure unexcused_unannotated_drivers [llength $missing]
if {[llength $missing]} {
  fail "[llength $missing] drivers without full parasitics, first: [lrange $missing 0 4]"
}

# ------------------------------------------------------------------------------
# Clock gates held open
# ------------------------------------------------------------------------------
# OpenSTA drops the rising CLK to GCLK arc of an ICG whose SE or ENA is held
# at 1, which leaves every register behind the gate unclocked (scan shift
# holds SE at 1). Such a gate passes its clock whatever ENA is, so its SE is
# made a don't-care: no clock arc is dropped, and ENA's gating checks join.
# The SDCs take their mean clock arrival right after their case analysis, so
# each gate is opened as soon as a case analysis holds its SE at 1. Message
# 1521 would name each of these pins as differing from the propagated 1; the
# SDCs set case analysis on ports only, where it can't.
set gate_test_pins   {}
set gate_enable_pins {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate] {
    switch [get_property $pin lib_pin_name] {
      SE  { lappend gate_test_pins $pin }
      ENA { lappend gate_enable_pins $pin }
    }
  }
}

set held_test {}
proc open_held_gates {args} {
  set held {}
  foreach pin $::gate_test_pins {
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held $pin }
  }
  if {[llength $held]} {
    sta::suppress_msg_id 1521
    set_logic_dc $held
    lappend ::held_test {*}$held
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The committed SDCs are read from the project's root in the mode named. With
# clock_tree_built the port budgets count from the built tree's mean arrival.
set ::SIGNOFF_MODE $mode
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}

# The top's own sign-off reads these SDCs with each tile and register file
# as a macro, and its mean arrival leaves macro clock pins out. While the
# SDCs are read here, the wire into each clock pin of a register inside a
# tile or of a register file is disabled, so that the port budgets count
# from the mean over the top's own registers alone. The wires are enabled
# again before anything is timed.
set memories [dict create]
foreach instance [get_cells -hierarchical -quiet -filter "is_memory == 1" *] {
  dict set memories [get_full_name $instance] 1
}

set own_clock_pins [dict create]
set macro_clock_pins 0
set macro_clock_wires {}
foreach pin [all_registers -clock_pins] {
  set name     [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[region $pin] eq "top" && ![dict exists $memories $instance]} {
    dict set own_clock_pins $name 1
  } else {
    incr macro_clock_pins
    lappend macro_clock_wires {*}[get_timing_edges -to $pin]
  }
}
figure top_register_clock_pins   [dict size $own_clock_pins]
figure macro_register_clock_pins $macro_clock_pins
figure register_file_instances   [dict size $memories]

if {[llength $macro_clock_wires]} {
  set_disable_timing $macro_clock_wires
}

set here [pwd]
cd $root
trace add execution set_case_analysis leave open_held_gates
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
trace remove execution set_case_analysis leave open_held_gates
cd $here
open_held_gates

if {[llength $macro_clock_wires]} {
  unset_disable_timing $macro_clock_wires
}

if {$propagated} {
  set_propagated_clock [all_clocks]
}
foreach name [array names ::clock_arrival::chosen] {
  note "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# Port budget references as read: each must be a clock pin of the top's own
# registers.
write_sdc -no_timestamp $out_dir/constraints.sdc
set references [dict create]
set unparsed   {}
set report [open $out_dir/constraints.sdc]
while {[gets $report line] >= 0} {
  if {[string first -reference_pin $line] < 0} continue
  if {![regexp {^set_(?:input|output)_delay .* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> name port]} {
    lappend unparsed $line
    continue
  }
  dict set references $name $port 1
}
close $report

set budgets 0
dict for {name ports} $references {
  set count [dict size $ports]
  incr budgets $count
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "port budgets of $count ports count from $name, which names no pin"
    continue
  }
  set full [get_full_name $pin]
  if {[dict exists $own_clock_pins $full]} continue
  if {[region $pin] ne "top"} {
    fail "port budgets of $count ports count from $full, inside [region $pin], not from the top's own registers"
  } else {
    fail "port budgets of $count ports count from $full, not a clock pin of the top's own registers"
  }
}
figure port_budget_reference_pins [dict size $references]
figure port_budgets_with_reference $budgets
if {[llength $unparsed]} {
  fail "[llength $unparsed] reference pins in constraints.sdc not parsed, first: [lindex $unparsed 0]"
}
if {$propagated && ![dict size $references]} {
  fail "no port budget counts from a register of the built tree"
}

# Clock gates with ENA held at 1, which OpenSTA leaves closed
set held_enable {}
foreach pin $gate_enable_pins {
  if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_enable [get_full_name $pin] }
}
figure clock_gates_held_open_by_test_enable [llength $held_test]
if {[llength $held_enable]} {
  fail "[llength $held_enable] clock gates with ENA held at 1, which OpenSTA leaves closed: [lrange $held_enable 0 4]"
}

# Recovery, removal and inferred clock-gating checks count as slack too.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
figure setup_wns_ps [ps $setup_wns]
figure setup_tns_ps [ps $setup_tns]
figure hold_wns_ps  [ps $hold_wns]
figure hold_tns_ps  [ps $hold_tns]
if {$setup_wns < 0} { fail "setup slack [ps $setup_wns] ps" }
if {$hold_wns < 0}  { fail "hold slack [ps $hold_wns] ps" }

foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    set from [get_property $end startpoint]
    set to   [get_property $end endpoint]
    note "worst $check [ps [get_property $end slack]] ps\
          [region $from] [get_full_name $from] -> [region $to] [get_full_name $to]"
  }
}

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $out_dir/hold.rpt

# ------------------------------------------------------------------------------
# Paths across a tile boundary
# ------------------------------------------------------------------------------
# Every path through a tile port other than its clock crosses a boundary.
set boundary {}
foreach pin [get_pins -quiet u_tile_*/*] {
  if {[get_property $pin lib_pin_name] ne "clk"} { lappend boundary $pin }
}
figure boundary_pins [llength $boundary]

foreach {check delay} {setup max hold min} {
  report_checks -through $boundary -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pin fanout} \
    -digits 1 > $out_dir/crossing_$check.rpt
  set ends [find_timing_paths -through $boundary -path_delay $delay \
              -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path crosses a tile boundary"
    continue
  }
  figure crossing_${check}_wns_ps [ps [get_property [lindex $ends 0] slack]]
  foreach end [lrange $ends 0 4] {
    set from [get_property $end startpoint]
    set to   [get_property $end endpoint]
    note "crossing $check [ps [get_property $end slack]] ps\
          [region $from] [get_full_name $from] -> [region $to] [get_full_name $to]"
  }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints and other setup checks
# ------------------------------------------------------------------------------
# The test-enable pins made don't-cares above are endpoints whose data is
# the constant scan_en; they are left out of the count.
set excused [dict create]
foreach pin $held_test {
  dict set excused [get_full_name $pin] 1
}

check_setup -verbose > $out_dir/check_setup.rpt
set unconstrained {}
set warnings      0
set section       ""
set report [open $out_dir/check_setup.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {unconstrained endpoint} $line]} {
    set section unconstrained
  } elseif {[string match "Warning:*" $line]} {
    set section other
    incr warnings
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S.*)$} $line -> name]
            && ![dict exists $excused $name]} {
    lappend unconstrained $name
  }
}
close $report
figure unconstrained_endpoints [llength $unconstrained]
figure check_setup_warnings    $warnings
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first: [lrange $unconstrained 0 4]"
}
if {$warnings} {
  fail "check_setup reports $warnings other problems (check_setup.rpt)"
}

# ------------------------------------------------------------------------------
# Clock arrival at the registers
# ------------------------------------------------------------------------------
# The top's tree delivers clk to each tile's pin early by the tile's own
# insertion delay, so each tile's registers and the top's meet in time.
# The port column is the latest arrival at the cells behind a tile's clk
# port; the mean is that of each register's early and late arrival.
proc rising_arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

set groups [list top {*}$tiles]
foreach group $groups {
  set late($group)  {}
  set early($group) {}
}

set unclocked 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set max [rising_arrival $pin max]
  set min [rising_arrival $pin min]
  if {$max eq "" || $min eq ""} {
    incr unclocked
    continue
  }
  set group [region $pin]
  lappend late($group)  $max
  lappend early($group) $min
}
figure clk_registers_without_arrival $unclocked
if {$unclocked} {
  fail "$unclocked clk registers have no rising clock arrival"
}

set arrivals [open $out_dir/clock_arrival.rpt w]
if {!$propagated} {
  puts $arrivals "Ideal clock: the arrivals are through the unbuilt clock net and are no measure of a tree."
}
puts $arrivals [format "%-10s %8s %10s %10s %10s %10s %12s" \
  group registers "port ps" "early ps" "mean ps" "late ps" "offset ps"]
set top_mean ""
foreach group $groups {
  set count [llength $late($group)]
  if {!$count} {
    fail "no clk registers found in $group"
    continue
  }
  set mean  [expr {([tcl::mathop::+ {*}$late($group)] + [tcl::mathop::+ {*}$early($group)]) / (2.0 * $count)}]
  set first [tcl::mathfunc::min {*}$early($group)]
  set last  [tcl::mathfunc::max {*}$late($group)]
  if {$group eq "top"} {
    set top_mean $mean
    set port_arrival "-"
  } else {
    set port_arrivals {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $group/clk] -filter "direction == input"] {
      lappend port_arrivals {*}[rising_arrival $load max]
    }
    if {![llength $port_arrivals]} {
      fail "no cell behind the clk port of $group has a rising arrival"
      continue
    }
    set port_arrival [ps [tcl::mathfunc::max {*}$port_arrivals]]
  }
  set offset [expr {$top_mean eq "" ? "-" : [ps [expr {$mean - $top_mean}]]}]
  puts $arrivals [format "%-10s %8d %10s %10s %10s %10s %12s" \
    $group $count $port_arrival [ps $first] [ps $mean] [ps $last] $offset]
  figure clk_arrival_${group}_ps "[ps $first] [ps $mean] [ps $last] port $port_arrival offset $offset"
}
close $arrivals

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if {[llength $failures]} {
  puts $summary "status FAIL"
  puts "FLAT $mode $corner FAIL"
} else {
  puts $summary "status PASS"
  puts "FLAT $mode $corner PASS"
}
close $summary
exit [expr {[llength $failures] ? 1 : 0}]
