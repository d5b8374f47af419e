# -----------------------------------------------------------------------------
# mim_top-eco4.toml
# Sign-off of revision 1.4, SRAM clock gates on the 1.3 macro
# -----------------------------------------------------------------------------

# The second file feeds the drop at the chip's bumps, as the physical
# datasheet assumes, instead of along the whole length of the M9 straps
include  = ["signoff/mim_top.limits.toml", "signoff/mim_top.bumps.toml"]
# The 1.0 sources with the 1.1, 1.3 and 1.4 patches, and their synthesized
# netlist as the reference of the changed function
design   = "build/mim_top-eco4/design.json"
patience = 3

[files]
synth = "build/mim_top-eco4/synth/mim_top.v"
def   = "build/mim_top-eco4/final/mim_top.def"
gds   = "build/mim_top-eco4/final/mim_top.gds"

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
# Frozen 1.3 layout
# -----------------------------------------------------------------------------

# The change starts from the rebuilt 1.3 final layout. Ports, pins, outline,
# every placed cell, the clock tree and the grid above M7 stay.
[frozen]
start  = "build/mim_top-eco3/final/mim_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["*u_hist_sram.u_read_cg.u_icg", "*u_hist_sram.u_write_cg.u_icg", "sram_gclk_buffer_*", "*u_hist_sram.u_sram"]
reason = "the 16 port clock gates of revision 1.4 and the 16 buffers that drive the SRAM clock pins from them are added to the clock tree on the eight SRAM clock leaves of 1.3, so each histogram SRAM's two clock pins move from the leaf's receiver buffer to their own gated buffers"

# -----------------------------------------------------------------------------
# ECO figures
# -----------------------------------------------------------------------------

# Bounds from the plan before the run (physical datasheet, section 11):
# 16 gates, 16 buffers and at most 120 hold cells; no start cell removed,
# resized or moved; the 63 nets that gain or lose a pin, the hold cells'
# nets and the nets they split
[[goal]]
figure = "cells_added"
max    = 152

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 303

# The expected power of the plan, 130.6 mW, with 2% margin, which is below
# the 160 mW ceiling
[[goal]]
figure = "power_mw"
max    = 133.2
