# ============================================================================
# selenge_top_scan.sdc : scan port constraints of the top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Bits 0 to 35 are the tile chains and the top's four clk chains; bit 36 is
# the top's ring_clk chain.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_inputs  [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set ring_scan_inputs  [get_ports {scan_in[36]}]
set ring_scan_outputs [get_ports {scan_out[36]}]

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Functional mode, half the period of each clock
# ----------------------------------------------------------------------------

if {$mode ne "shift"} {
  set_input_delay  {*}$core_clock -max 555  $core_scan_inputs
  set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
  set_output_delay {*}$core_clock -max 555  $core_scan_outputs
  set_output_delay {*}$core_clock -min 0    $core_scan_outputs

  set_input_delay  {*}$ring_clock -max 2500 $ring_scan_inputs
  set_input_delay  {*}$ring_clock -min 0    $ring_scan_inputs
  set_output_delay {*}$ring_clock -max 2500 $ring_scan_outputs
  set_output_delay {*}$ring_clock -min 0    $ring_scan_outputs
}

# ----------------------------------------------------------------------------
# Scan shift, half the 10 ns period
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set_input_delay  {*}$core_clock -max 5000 $core_scan_inputs
  set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
  set_output_delay {*}$core_clock -max 5000 $core_scan_outputs
  set_output_delay {*}$core_clock -min 0    $core_scan_outputs

  set_input_delay  {*}$ring_clock -max 5000 $ring_scan_inputs
  set_input_delay  {*}$ring_clock -min 0    $ring_scan_inputs
  set_output_delay {*}$ring_clock -max 5000 $ring_scan_outputs
  set_output_delay {*}$ring_clock -min 0    $ring_scan_outputs
}
