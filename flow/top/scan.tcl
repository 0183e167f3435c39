# ============================================================================
# scan.tcl : scan flops and scan port constraints of the top level
# ============================================================================

# Scan replacement
source $::env(SCAN_REPLACE_TCL)

# The scan ports are constrained once the flops that they reach are scan
# flops; the floorplan's SDC carries them into every later stage.
read_sdc $::env(SELENGE_TOP_SCAN_SDC)
