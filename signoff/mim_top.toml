# -----------------------------------------------------------------------------
# mim_top.toml
# Sign-off configuration of the Jonesboro-MIM macro
# -----------------------------------------------------------------------------

include  = "signoff/mim_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/mim_top/synth/mim_top.v"
def   = "build/mim_top/final/mim_top.def"
gds   = "build/mim_top/final/mim_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mim_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mim_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit ships no matching simulation model for either SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched in the layout"
