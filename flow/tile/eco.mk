# ==============================================================================
# eco.mk : selenge_tile repair on the routed database
# ==============================================================================
# Read by tile.mk. A change here reruns the repair on the routed tile.

# A scan enable net of 75 SE pins read 338 to 345 ps against 320 once routed,
# in a different place in each rebuild, and a drive swap in the driver's
# footprint could not always clear it. The routed tile is therefore repaired
# on its extracted parasitics and then routed again on its guides. Margins in
# % for slew and capacitance, ps for setup, hold and clock slew.
export ECO_SLEW_MARGIN       = 20
export ECO_CAP_MARGIN        = 10
export ECO_HOLD_MARGIN       = 15
export ECO_SETUP_MARGIN      = 10
export ECO_HOLD_SETUP_MARGIN = 20
export ECO_ROUTE_SLEW_MARGIN = 0
export ECO_CLOCK_SLEW        = 60
export ECO_CLOCK_BUFFER      = BUFx4_ASAP7_75t_SL
