# ============================================================================
# selenge_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/selenge_top.limits.toml"
design  = "designs/selenge_top.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/selenge_top/results/asap7/selenge_top/base/1_2_yosys.v"
odb   = "build/selenge_top/results/asap7/selenge_top/base/6_final.odb"
gds   = "build/selenge_top/results/asap7/selenge_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/selenge_top.sdc", "constraints/selenge_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/selenge_top.sdc", "constraints/selenge_top_scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships this register file with a model whose ports differ from its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The hardened tile, by the views of its own build.
[[macro]]
name = "selenge_tile"
lef  = "build/selenge_tile/abstract/selenge_tile.lef"
lib  = { slow = "build/selenge_tile/abstract/selenge_tile_slow.lib", typical = "build/selenge_tile/abstract/selenge_tile_typical.lib", fast = "build/selenge_tile/abstract/selenge_tile_fast.lib" }
