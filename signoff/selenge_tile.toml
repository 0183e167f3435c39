# ============================================================================
# selenge_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/selenge_tile.limits.toml"
design  = "designs/selenge_tile.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/selenge_tile/results/asap7/selenge_tile/base/1_synth.v"
odb   = "build/selenge_tile/results/asap7/selenge_tile/base/6_final.odb"
gds   = "build/selenge_tile/results/asap7/selenge_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/selenge_tile.sdc"]
vars = { SELENGE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/selenge_tile.sdc"]
vars = { SELENGE_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros of the surrounding bench
# ----------------------------------------------------------------------------

# The top's bench around the tile holds the register files.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
