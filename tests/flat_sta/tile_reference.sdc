# ==============================================================================
# tile_reference.sdc : sample budgets counted from a tile's register
# ==============================================================================

# The sample inputs are referenced to the clock pin of a register inside the
# first tile, as a mean arrival taken over every register of the flat design
# can give. Flat timing must then fail on the reference.
set tile_names {}
foreach cell [get_cells -filter "ref_name == selenge_tile" *] {
  lappend tile_names [get_full_name $cell]
}
set first_tile [lindex [lsort -dictionary $tile_names] 0]

set tile_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string first $first_tile/ [get_full_name $pin]] == 0} {
    lappend tile_clock_pins [list [get_full_name $pin] $pin]
  }
}
set tile_reference [lindex [lsort -index 0 $tile_clock_pins] 0 1]

set_input_delay -clock clk -reference_pin $tile_reference -max 445 [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock clk -reference_pin $tile_reference -min 0   [get_ports {smp_valid smp_data[*]}]
