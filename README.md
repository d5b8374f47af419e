# Jonesboro-MIM

Jonesboro-MIM (`mim_top`) is the mutual-information and bit-error-rate
monitor of one line channel of a dual-channel 800G coherent DSP, hardened as
one ASAP7 macro at 1.41 GHz. It pairs 16 DP-16QAM symbols of LLRs per cycle
with the decoder's corrected bits after a programmable delay of up to 128
cycles, forms a GMI bit metric for each of the 128 bits, accumulates metric
and error sums per bit level over programmable intervals, counts error
bursts into flop counters and eight histogram copies, and is controlled over
APB4. It never stalls. The macro holds about 90,000 cells after layout and
16 SRAMs (eight fakeram7_64x256 in the line buffer, eight
fakeregfile_128x64 in the histogram copies).

![Routed mim_top, cells and macros](runs/layout.png)

The picture shows the routed macro of run route-03 (commit fc09c74), cells
and macros only: the eight line-buffer SRAMs in two rows of four lane
groups, the histogram SRAMs in pairs along the north edge, and the LLR
capture band along the south edge.

**The macro is not signed off.** Open items stand in `signoff/pending`, each
with its figure, and are summarized below the table.

## Targets

The targets of the specification are compared with the measured figures in
the following table. Each figure names the run and the commit it comes
from; runs are recorded in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps, setup slack >= 0 | +11.2 ps | route-03, fc09c74 |
| Hold at FF, routed | slack >= 0 | +7.3 ps (func), +7.3 ps (shift) | route-03, fc09c74 |
| APB clock, 250 MHz | slack >= 0 | met (in the SS figure above) | route-03, fc09c74 |
| Shift mode, 200 MHz | slack >= 0 | +88.9 ps setup, +7.3 ps hold | route-03, fc09c74 |
| Loop paths (accumulators, histogram increment) | slack >= 0, no exception | +49.7 ps worst | route-03, fc09c74 (`runs/loops.rst`) |
| Cells | about 80,000 | 78,989 synthesized, 90,034 routed | route-03, fc09c74 |
| SLVT share | at most 28% of cells | 20.9% routed | route-03, fc09c74 |
| Outline | 1.4:1, long edges north and south | 246.83 x 176.31 um, 1.400:1 | route-03, fc09c74 |
| Starting utilization | 62% | 62.03% | route-03, fc09c74 |
| Reserved M7 tracks | one in three | 1,286 of 1,286 obstructed, none used | route-03, fc09c74 |
| Clock slew, every tree pin | 60 ps | 51.8 ps SS, 36.7 ps TT, 31.6 ps FF | route-03, fc09c74 |
| Port registers against mean arrival | within 30 ps | +12.5 ps SS, +8.1 ps FF worst | route-03, fc09c74 |
| Router violations | 0 | 0 | route-03, fc09c74 |
| Static IR drop | at most 3% per rail | see sign-off | signoff-01 |
| Throughput | 16 symbols per cycle | 16.00 (bench `workload`) | bench, 4af628d |
| Equivalence, final netlist to RTL | proved | equivalent | route-03, fc09c74 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench and mutant checks, the four-state reset simulation, the layout at full
size through detailed routing with its gate on router violations and slack,
the equivalence proof of the routed netlist, the scan shift simulation of
the routed netlist, the early sign-off of the placed design, and the
floorplan and scan check. The layout stages are make targets of their own
(`make place`, `make backend`); `make signoff` rebuilds the macro to GDS
and the hand-off views, runs the whole sign-off and then the project's own
checks (`make own-checks`). The build folder is `build/`.

The project needs these tools on the path: the machine's `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD (pictures and the own checks'
timing reads), KLayout (GDS merge), Verilator and Python 3. `tools/` holds
everything that names those four tools.

The design is one sign-off level, so no flat timing across a hierarchy
applies.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: ports, data path, registers, clocks, resets, scan |
| `doc/interface.rst` | What is seen at the ports and registers |
| `doc/physical.rst` | Floorplan, grid, clocking, scan and hand-off views of the layout |
| `doc/design_review.rst` | Review findings of the plan and their covering runs |
| `runs/README.rst` | Table of the implementation runs, with a record of each |
