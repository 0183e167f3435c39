# ==============================================================================
# selenge_tile.sdc : tile clock, port budgets and modes
# ==============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Without SIGNOFF_MODE the flow gets the functional period with scan_en left
# free, so that repair also sees the shift paths and their hold.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set period_table {
  flow   1111
  func   1111
  shift  10000
}
set period [dict get $period_table $mode]

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode control
# ------------------------------------------------------------------------------
# scan_en is held low in the functional mode, so that the scan multiplexers and
# the clock gates' test enables are out of every functional path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# scan_en is held high in the shift mode, so that only the shift paths through
# the scan inputs are timed and every clock gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
# The spine drives each tile input from a register through a BUFx2-class
# buffer and loads each output with one register input and its wire.
set spine_driver BUFx2_ASAP7_75t_R
set spine_load   5

# Timing views are written without the drivers, because write_timing_model
# counts a driver into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell $spine_driver -pin Y [all_inputs]
}
set_load $spine_load [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every interface to the spine is registered at both ends. The outside share
# is 500 ps of the functional period and half the shift period.
set budget_table {
  flow   500
  func   500
  shift  5000
}
set outside_max [dict get $budget_table $mode]
set outside_min 0

source /opt/signoff/sdc.tcl
set spine_clock [at_mean_arrival clk]

# Stream and operand inputs
set stream_inputs [get_ports {fd_* op_data*}]
set_input_delay {*}$spine_clock -max $outside_max $stream_inputs
set_input_delay {*}$spine_clock -min $outside_min $stream_inputs

# Reset and enable inputs
set control_inputs [get_ports {rst_n run_en}]
set_input_delay {*}$spine_clock -max $outside_max $control_inputs
set_input_delay {*}$spine_clock -min $outside_min $control_inputs

# LLR outputs
set llr_outputs [get_ports lo_*]
set_output_delay {*}$spine_clock -max $outside_max $llr_outputs
set_output_delay {*}$spine_clock -min $outside_min $llr_outputs

# Scan ports
set scan_enable [get_ports scan_en]
set_input_delay {*}$spine_clock -max $outside_max $scan_enable
set_input_delay {*}$spine_clock -min $outside_min $scan_enable

# Each scan input comes from its own top port across the spine, which holds
# it for at least 60 ps after the spine clock. With a minimum of 0, the tile's
# hold repair put three to five buffers between each scan input and its chain
# head (about 120 ps at SS), and tile 2's scan inputs missed setup in the top.
# The top's hold checks at the tile pins, through the views' hold arcs, and
# flat timing judge this share.
set scan_inputs [get_ports scan_in*]
set scan_min    60
set_input_delay {*}$spine_clock -max $outside_max $scan_inputs
set_input_delay {*}$spine_clock -min $scan_min    $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$spine_clock -max $outside_max $scan_outputs
set_output_delay {*}$spine_clock -min $outside_min $scan_outputs
