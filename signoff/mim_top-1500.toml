# -----------------------------------------------------------------------------
# mim_top-1500.toml
# Sign-off of revision 2.1, the 1.5 GHz grade
# -----------------------------------------------------------------------------

# The second file feeds the drop at the chip's bumps, as the physical
# datasheet assumes. The grade keeps the M9 straps of 1.4, so its feed
# points are those of 1.4, which bump-sources-check holds to the layout.
include  = ["signoff/mim_top-1500.limits.toml", "signoff/mim_top.bumps.toml"]
# The 1.0 sources with the 1.1, 1.3, 1.4, 2.0 and 2.1 patches, and the bench
# at the grade's period
design   = "build/mim_top-1500/design.json"
patience = 3

[files]
synth = "build/mim_top-1500/synth/mim_top.v"
def   = "build/mim_top-1500/final/mim_top.def"
gds   = "build/mim_top-1500/final/mim_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1500/mim_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1500/mim_top.shift.sdc"]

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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "APB4 protection attributes carry no meaning for this register map, so every access is served alike"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
to     = ["u_core_rst_sync.sync_first", "u_apb_rst_sync.sync_first"]
modes  = ["func"]
reason = "each asynchronous reset input drives only the first stage of its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.xfer_req", "u_apb_bridge.xfer_ack", "u_apb_bridge.core_in_reset"]
reason = "four-phase request and acknowledge of the APB crossing, and the core reset flag read on pclk, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.xfer_write", "u_apb_slave.xfer_addr", "u_apb_slave.xfer_wdata", "u_apb_slave.xfer_strb"]
reason = "request fields are loaded in the APB setup phase and held while the request is high; the core side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.xfer_rdata", "u_apb_bridge.xfer_err"]
reason = "response fields are loaded before the acknowledge rises and held until the request falls; the APB side reads them only after the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Drop-in for the 1.4 macro
# -----------------------------------------------------------------------------

# The grade is laid out anew, so only what the chip sees of 1.4 is frozen:
# ports, pin shapes, pin order, outline and the M9 straps. The project's
# drop-in check (check-dropin) compares the abstract as well.
[frozen]
start  = "build/mim_top-eco4/final/mim_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "revision 2.1 is a second speed grade that the chip's floorplan, bumps and abstract take in the place of 1.4"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The expected power of the plan, 139.8 mW (physical datasheet, section
# 12.4), with 2% margin, which is below the grade's ceiling of 150 mW
[[goal]]
figure = "power_mw"
max    = 142.6
