# ==============================================================================
# view_facts.tcl : what OpenSTA reads from a hand-off view
# ==============================================================================
# Run by scripts/check_views.py in sta. Lines that start with FACT are its
# findings, and a session without its closing FACT line has failed.

proc fact {args} {
  puts "FACT [join $args]"
}

proc env_value {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The kit's Liberty files repeat message 1212 for timing groups on output
# pins, which the platform's own flow suppresses as well.
sta::suppress_msg_id 1212

fact step liberty
foreach liberty [env_value FACTS_LIBERTY] {
  read_liberty $liberty
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
set cell_name [env_value FACTS_CELL]
if {$cell_name ne ""} {
  set library [lindex [get_libs *] end]
  fact library [get_name $library]
  set cell [get_lib_cells -quiet [get_name $library]/$cell_name]
  if {[llength $cell] == 1} {
    fact cell [get_name $cell]
    foreach pin [get_lib_pins [get_name $library]/$cell_name/*] {
      if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
        fact libport [get_name $pin] [get_property $pin direction]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
set netlist [env_value FACTS_NETLIST]
if {$netlist ne ""} {
  fact step netlist
  read_verilog $netlist
  link_design -no_black_boxes $::env(FACTS_MODULE)
  fact linked [current_design]

  foreach port [get_ports *] {
    fact port [get_full_name $port] [get_property $port direction]
  }

  # Blocks and macros
  set references {}
  foreach instance [get_cells *] {
    dict incr references [get_property $instance ref_name]
  }
  foreach master [env_value FACTS_BLOCKS] {
    fact block $master [expr {[dict exists $references $master] ? [dict get $references $master] : 0}]
  }

  # Scan flops with an open scan input or scan enable. get_nets gives a
  # NULL object for an open pin, so the pin's own net is asked instead.
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
  set open_pins 0
  foreach pin_name {SI SE} {
    foreach pin [get_pins -quiet -of_objects $scan_flops -filter "name == $pin_name"] {
      if {[$pin net] eq "NULL"} {
        incr open_pins
      }
    }
  }
  fact scan_flops [llength $scan_flops] $open_pins
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set sdc_file [env_value FACTS_SDC]
if {$sdc_file ne ""} {
  fact step sdc
  read_sdc $sdc_file
  foreach clock [all_clocks] {
    fact clock [get_name $clock] [get_property $clock period]
  }
}

fact end
