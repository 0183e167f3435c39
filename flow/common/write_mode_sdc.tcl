# ==============================================================================
# write_mode_sdc.tcl : one mode's constraints written as flat SDC
# ==============================================================================

set mode     $::env(SIGNOFF_MODE)
set sdc_file $::env(VIEW_SDC_OUT)
file mkdir [file dirname $sdc_file]

# ------------------------------------------------------------------------------
# Design, libraries and parasitics
# ------------------------------------------------------------------------------
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
read_db $::env(VIEW_ODB)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets refer to the register nearest the mean clock arrival at
# every corner, so the project's SDC is read on the routed tree, as sign-off
# reads it, and written out with those registers named.
set ::clock_tree_built 1
foreach project_sdc $::env(VIEW_SDC) {
  read_sdc $project_sdc
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $sdc_file
utl::report "SDC $mode written to $sdc_file"
