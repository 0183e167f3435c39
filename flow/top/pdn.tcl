# ============================================================================
# pdn.tcl : power grid of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 straps feed the spine and channel cells, and M5 climbs to M8
# by via stacks. M8 and M9 carry power only, so they take the deck's widest
# strap (2.0 um) at its spacing for long edges (1.0 um).
#
# The core has no M6 straps. M6 runs parallel to M8, and an M6 strap of the
# other net under an M5-to-M8 crossing blocked that stack, so about half of
# the crossings had none and the spine's cells drew their current along M5.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 2.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break cut spacing above M6 (V6 at 34 nm, V8 short of
# the deck's rule), so every stack that passes V6 or V8 uses a 114 nm cut pitch.
# A stack's M6 pad is as tall as its cut array, and M6 may be at most 640 nm
# wide across its direction, so the M5 stack keeps five rows (510 nm).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Each tile's M6 supply straps meet the M9 straps by via stacks. The M7 pad
# is as wide as the stack's V6 array, so three columns of the 288 nm wide cuts
# keep it at 516 nm, under the 640 nm limit of M7.
#
# The stacks make M7 and M8 layers of the tile grid, which cuts the core's M8
# straps out of every tile whatever its halo. No halo leaves them in the
# channels. Without M8 over a tile, only the tile's own M6 straps spread
# current between the M9 straps, so each tile grid carries M8 straps of its
# own.
#
# A tile's VDD and VSS pins come in pairs 96 nm apart at a 5.4 um pitch. Each
# 2.0 um M8 strap sits in the middle of the 4.7 um gap between two pairs,
# 1.36 um from the stack pads on either side, with the nets alternating. The
# gaps lie 0.9 um apart in the R0 and the mirrored MX rows, hence two grids.
define_pdn_grid -name tiles_r0 -voltage_domains CORE -macro -cells selenge_tile \
  -orient R0 -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe  -grid tiles_r0 -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.485
add_pdn_connect -grid tiles_r0 -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
add_pdn_connect -grid tiles_r0 -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles_mx -voltage_domains CORE -macro -cells selenge_tile \
  -orient MX -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe  -grid tiles_mx -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 3.075
add_pdn_connect -grid tiles_mx -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
add_pdn_connect -grid tiles_mx -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The register file's rails run on M4 across its width. At the core's 5.4 um
# pitch a single M5 strap of each net crossed it and carried all of its
# current, so the macro grid gives it M5 straps of its own, each climbing to
# M8.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
