# ============================================================================
# selenge_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/selenge_tile.limits.toml"
design  = "designs/selenge_tile.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/selenge_tile/results/asap7/selenge_tile/base/1_2_yosys.v"
odb   = "build/selenge_tile/results/asap7/selenge_tile/eco/6_final.odb"
gds   = "build/selenge_tile/results/asap7/selenge_tile/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/selenge_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/selenge_tile.sdc"]

# ----------------------------------------------------------------------------
# Macros of the surrounding bench
# ----------------------------------------------------------------------------

# The top's bench around the tile holds the register files.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Port budgets of the spine interface
# ----------------------------------------------------------------------------

# The scan inputs come from top ports across the spine, which hold each one
# at least 60 ps past the spine clock (specification section 13.1).
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns  = [0.06, 0.5]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns  = [0.06, 5.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Every spine-tile path is registered at both ends, with 500 ps outside the tile.
[[timing.port]]
name     = "*"
modes    = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Scan shift: half the 10 ns period on every port.
[[timing.port]]
name     = "*"
modes    = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are stitched after global placement; the RTL declares the ports,
# ties scan_out low and leaves scan_in unread.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
