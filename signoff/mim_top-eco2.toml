# -----------------------------------------------------------------------------
# mim_top-eco2.toml
# Sign-off of revision 1.2, spare cells on the routed 1.1 macro
# -----------------------------------------------------------------------------

# The second file feeds the drop at the chip's bumps, as the physical
# datasheet assumes, instead of along the whole length of the M9 straps
include  = ["signoff/mim_top.limits.toml", "signoff/mim_top.bumps.toml"]
# The function is that of revision 1.1, so the patched sources and their
# synthesized netlist are the 1.1 ECO's
design   = "build/mim_top-eco1/design.json"
patience = 3

[files]
synth = "build/mim_top-eco1/synth/mim_top.v"
def   = "build/mim_top-eco2/final/mim_top.def"
gds   = "build/mim_top-eco2/final/mim_top.gds"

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
# Frozen 1.1 layout
# -----------------------------------------------------------------------------

# The ECO starts from the rebuilt 1.1 final layout. Ports, pins, outline,
# every placed cell, the logic, the clock tree and the grid above M7 stay.
[frozen]
start  = "build/mim_top-eco1/final/mim_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_*"]
reason = "the spare cells of revision 1.2 and their tie cells are new in the base layers, unconnected to the logic, for later metal-only changes"

# -----------------------------------------------------------------------------
# ECO figures
# -----------------------------------------------------------------------------

# Bounds from the spare-cell plan before the run: 119 clusters of ten
# spares and a tie pair, no start cell changed, and the 238 new tie nets
# with as many neighbours that the router may rip up beside them
[[goal]]
figure = "cells_added"
max    = 1428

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
max    = 476
