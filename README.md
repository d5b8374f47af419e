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

The picture shows the routed macro of run route-04 (commit 4907f70), cells
and macros only: the eight line-buffer SRAMs in two rows of four lane
groups, the histogram SRAMs in pairs along the north edge, and the LLR
capture band along the south edge.

**The macro is signed off.** The whole sign-off run of the layout of
commit 4907f70, signoff-02, ended in `SIGNOFF PASS mim_top: 28 passed`
(`runs/signoff-02.rst`), and the project's own checks passed on the same
layout (`make own-checks`). `make signoff` from a clean clone of commit
6111f66 rebuilt the same layout and passed again, and the release run
(`signoff run --release`) passed with 29 checks (`runs/signoff-03.rst`).
Power, IR drop and the paths through the SRAMs rest on the SRAMs'
typical-only views, so those figures are estimates. The RTL is frozen at
commit 2992e36: a later RTL change needs a reason from a report, a review or
a failing test.

## Targets

The targets of the specification are compared with the measured figures in
the following table. Each figure names the run and the commit it comes
from; runs are recorded in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps, setup slack >= 0 | +15.9 ps sign-off, +11.2 ps flow | signoff-02, 4907f70 |
| Hold at FF, routed | slack >= 0 | +7.2 ps sign-off (both modes) | signoff-02, 4907f70 |
| APB clock, 250 MHz | slack >= 0 | met (in the SS figure above) | route-04, 4907f70 |
| Shift mode, 200 MHz | slack >= 0 | +88.9 ps setup, +7.3 ps hold | route-04, 4907f70 |
| Loop paths (accumulators, histogram increment) | slack >= 0, no exception | +49.7 ps worst | route-04, 4907f70 (`runs/loops.rst`) |
| Cells | about 80,000 | 78,989 synthesized, 90,034 routed | route-04, 4907f70 |
| SLVT share | at most 28% of cells | 20.9% routed | route-04, 4907f70 |
| Outline | 1.4:1, long edges north and south | 246.83 x 176.31 um, 1.400:1 | route-04, 4907f70 |
| Starting utilization | 62% | 62.03% | route-04, 4907f70 |
| Reserved M7 tracks | one in three | 1,286 of 1,286 obstructed, none used | route-04, 4907f70 |
| Clock slew, every tree pin | 60 ps | 51.8 ps SS, 36.7 ps TT, 31.6 ps FF | route-04, 4907f70 |
| Port registers against mean arrival | within 30 ps | +12.5 ps SS, +8.1 ps FF worst | route-04, 4907f70 |
| Router violations | 0 | 0 | route-04, 4907f70 |
| Static IR drop, M9 straps fed | at most 3% per rail | 2.05% VDD, 2.10% VSS at 190 mW (estimate) | signoff-02, 4907f70 |
| Static IR drop, fed from the bumps | at most 3% per rail | 3.14% VDD, 3.77% VSS at 190 mW (estimate), missed | review-01, 4907f70 |
| Throughput | 16 symbols per cycle | 16 (bench run `workload`) | signoff-02, 4907f70 |
| DRC and LVS | no violation | 0 violations, 7 of 7 LVS items | signoff-02, 4907f70 |
| Coverage | 90% of lines and branches | 99.3% lines, 97.6% branches | signoff-02, 4907f70 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff-02, 4907f70 |
| Equivalence, final netlist to RTL | proved | equivalent | route-04, 4907f70 |

## Known weaknesses

- The global route ends with one track of overflow on two gcell edges at
  the pin column of histogram SRAM copy 3. Detailed routing completes it
  with no violation, but two trials did not remove it
  (`runs/overflow-trials.rst`).
- Four mutants survive that no legal run can show (`runs/mutants.rst`): an
  inverted clock on one line-buffer SRAM (the SRAM does the same operations
  half a cycle early), the bridge's `armed` flag stuck at 1 (no legal reset
  length reaches it), an inverted test enable on one clock gate (power
  only) and, in control logic, an acknowledge that falls one core cycle
  late (no wait state is added at the design's clocks).
- The Liberty views leave out the exceptions given with `-to`, so they
  time `scan_out` in the functional mode and the functional outputs in the
  shift mode, which the block makes false paths. Their clock-to-output arcs
  carry no derate, and the chip must derate the macro's cells by 5% (the
  physical datasheet, section 7).
- Power at TT is 190 mW on the workload run, about twice the 90 mW that
  sized the grid, mostly from the SRAM views. Sign-off's drop meets 3%
  with the M9 straps fed along their whole length, but fed from the bumps
  the routed grid drops 3.14% on VDD and 3.77% on VSS at the histogram
  SRAMs, and up to 3.91% at other bump offsets (`runs/review-01.rst`,
  `doc/physical.rst`, section 3). The grid has not been changed.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the four-state reset simulation, the
layout at full size through detailed routing with its gate on router
violations and slack,
the equivalence proof of the routed netlist, the scan shift simulation of
the routed netlist, the early sign-off of the placed design, and the
floorplan and scan check. The layout stages are make targets of their own
(`make place`, `make backend`); `make signoff` rebuilds the macro to GDS
and the hand-off views, runs the whole sign-off and then the project's own
checks (`make own-checks`). `make handoff` collects the macro's layout,
abstract, timing views of both modes, netlist, parasitics, constraints and
loop report in `build/mim_top/handoff/` with a manifest. The build folder is
`build/`.

The project needs these tools on the path: the machine's `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD (pictures and the own checks'
timing reads), KLayout (GDS merge), Verilator and Python 3. `tools/` holds
everything that names those four tools.

Every bench run prints an INFO line with digests of its stimulus, so that
two builds, simulators or netlists can be compared run by run
(`runs/tb-race.rst`). `tb/run_bench.sh` builds and runs the bench in
Verilator, and with `DIGESTS_REF` set it checks each run's digests against
a saved list.

The design is one sign-off level, so no flat timing across a hierarchy
applies.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: ports, data path, registers, clocks, resets, scan |
| `doc/interface.rst` | What is seen at the ports and registers |
| `doc/physical.rst` | Floorplan, grid, clocking, scan and hand-off views of the layout |
| `doc/integration.rst` | Views, outline, pins, power, clocks, budgets, resets and scan for the chip |
| `doc/design_review.rst` | Review findings of the design and their covering runs |
| `runs/README.rst` | Table of the implementation runs, with a record of each |
