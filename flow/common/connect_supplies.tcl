# ==============================================================================
# connect_supplies.tcl : supply pins of cells added by placement
# ==============================================================================
# Placement adds port and repair buffers after the power grid was built, so
# their supply pins are joined to VDD and VSS here by the grid's own rules.
global_connect
