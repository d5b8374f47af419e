# Jonesboro-MIM

Jonesboro-MIM (`mim_top`) is the mutual-information and bit-error-rate
monitor of one line channel of a dual-channel 800G coherent DSP, hardened as
one ASAP7 macro at 1.41 GHz. It pairs 16 DP-16QAM symbols of LLRs per cycle
with the decoder's corrected bits after a programmable delay of up to 128
cycles, forms a GMI bit metric for each of the 128 bits, accumulates metric
and error sums per bit level over programmable intervals, counts error
bursts into flop counters and eight histogram copies, and is controlled over
APB4. It never stalls. The macro holds about 92,000 cells after layout and
16 SRAMs (eight fakeram7_64x256 in the line buffer, eight
fakeregfile_128x64 in the histogram copies), and 1,190 spare cells for
metal-only changes, ten of which revision 1.3 uses.

![Routed mim_top, cells and macros](runs/layout.png)

The picture shows the base layers of revision 1.2 (run eco-02, commit
67c9149, the layout of route-06 with the cells of both ECOs), cells and
macros only, which revision 1.3 keeps cell for cell: the eight line-buffer
SRAMs in two rows of four lane groups, the histogram SRAMs in four pairs
along the north edge with their pipelines in the channels between them, and
the LLR capture band along the south edge.

**The macro is signed off and released as mim_top 1.3, commit 0cd9f02.**
Revision 1.3 adds `CTRL[5]` (`ALARM_MASK`), which holds
`mon_alarm` low while the chip's software brings the link up, without
stopping the `ALARM` bits from being set or read, and `ID` reads
0x4D494D13 (`doc/plan.rst`, section 3.9). It is a metal-only change on the
base layers of 1.2: ten spare cells of three clusters beside the register
block are wired in M1 to M7 and their vias, the mask register joins scan
chain 13 on an ungated clock leaf, and no cell was added, removed, moved or
resized (run eco-03, `doc/physical.rst`, section 10). Ports, pins, outline,
base layers, fill and the M8 and M9 grid are those of 1.2, and the hand-off
set's spare list marks the used spares. On the release commit `make
signoff` from a fresh clone, with an empty build folder and home folder,
rebuilt the 1.0, 1.1 and 1.2 layouts byte for byte, made the change and
signed off all four configurations with the project's own checks passing
(`SIGNOFF PASS mim_top-eco3: 29 passed`), and `signoff run --release` of
the 1.3 configuration in the checkout ended in `SIGNOFF PASS mim_top-eco3:
30 passed` against the locked limits, the frozen 1.2 layout and the
change's goals (`runs/release-1.3.rst`). Every target below is met.
Power, IR drop and the paths through the SRAMs rest on the SRAMs'
typical-only views, so those figures are estimates. What remains open is listed under Known weaknesses. The
hand-off set and what the chip must provide are described in the
integration datasheet (`doc/integration.rst`), and the tools that the flow
runs in `tools/README.rst`.

Earlier releases stay buildable from the committed files, each byte for
byte:

- 1.0 (commit 9540449, `runs/release-1.0.rst`): the RTL, testbench and
  layout scripts as they are, `make backend`, `make handoff-1.0`.
- 1.1 (commit d5168f7, `runs/release-1.1.rst`): the patches and ECO
  scripts of `eco/` on the rebuilt 1.0 database, `make eco-layout`, `make
  handoff-1.1`.
- 1.2 (commit a047e1c, `runs/release-1.2.rst`): the spare-cell script of
  `eco/` on the rebuilt 1.1 database, `make spares-layout`, `make
  handoff-1.2`.

Revision 1.3 is the metal-only script of `eco/` on the rebuilt 1.2
database (`make metal-layout`, `make handoff`).

## Targets

The targets of the specification are compared with the measured figures of
revision 1.3 in the following table. Each figure names the run and the
commit it comes from; runs are recorded in `runs/`. The release run,
release-1.3 on commit 0cd9f02, rebuilt the layouts of route-06, eco-01,
eco-02 and eco-03 byte for byte and repeated every sign-off figure of
signoff-08.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps, setup slack >= 0 | +14.3 ps sign-off, +10.2 ps flow | release-1.3, 0cd9f02 |
| Hold at FF, routed | slack >= 0 | +7.5 ps sign-off (both modes) | release-1.3, 0cd9f02 |
| APB clock, 250 MHz | slack >= 0 | met (in the SS figure above) | release-1.3, 0cd9f02 |
| Shift mode, 200 MHz | slack >= 0 | +32.6 ps setup, +7.5 ps hold | release-1.3, 0cd9f02 |
| Loop paths (accumulators, histogram increment) | slack >= 0, no exception | +69.0 ps worst | release-1.3, 0cd9f02 |
| Cells | about 80,000 | 80,517 synthesized (patched 1.3 RTL), 91,731 routed, spares apart | release-1.3, 0cd9f02 |
| Spare cells | 1% to 2% of the routed cells | 1,190 spares (1.30%), 1,428 with tie cells (1.56%), 10 in use | release-1.3, 0cd9f02 (`make metal-check`) |
| Spare reach | every register and SRAM pin within 25 um of a cluster | 23.50 um worst, unused spares only | release-1.3, 0cd9f02 (`make metal-check`) |
| SLVT share | at most 28% of cells | 25.4% routed, spares apart | release-1.3, 0cd9f02 (`make metal-own-checks`) |
| Outline | 1.4:1, long edges north and south | 246.83 x 176.31 um, 1.400:1, die 43,519.3 um2 (goal 43,520), unchanged from 1.0 | release-1.3, 0cd9f02 |
| Starting utilization | 62% | 62.03% (release 1.0 netlist) | route-06, c3b2d8f |
| Reserved M7 tracks | one in three | 1,286 of 1,286 obstructed, none used | release-1.3, 0cd9f02 (`make metal-own-checks`) |
| Clock slew, every tree pin | 60 ps | 55.2 ps SS, 40.5 ps TT, 33.8 ps FF | release-1.3, 0cd9f02 (`make metal-own-checks`) |
| Port registers against mean arrival | within 30 ps | +17.5 ps SS, +9.2 ps FF | release-1.3, 0cd9f02 (`make metal-own-checks`) |
| Router violations, wiring faults | 0 | 0, 0 | release-1.3, 0cd9f02 |
| Static IR drop, fed at the bumps | at most 3% per rail | 2.09% VDD, 2.50% VSS at 190.4 mW (estimate) | release-1.3, 0cd9f02 |
| Throughput | 16 symbols per cycle | 16 (bench run `workload`) | release-1.3, 0cd9f02 |
| DRC and LVS | no violation | 0 violations, 7 of 7 LVS items | release-1.3, 0cd9f02 |
| Coverage | 90% of lines and branches | 99.3% lines, 97.6% branches | release-1.3, 0cd9f02 |
| Mutants | 85% of all, 70% in control | 27 of 30, 19 of 20 | release-1.3, 0cd9f02 |
| Mutants of the registers, interval unit and top alone | 85% of all, 70% in control | 30 of 30, 20 of 20 | CI of release-1.3, 0cd9f02 |
| Equivalence, 1.3 netlist to patched 1.3 RTL | proved | equivalent | release-1.3, 0cd9f02 (`make metal-equiv`) |
| Frozen 1.2 layout | ports, pins, outline, placement, base layers, M8 and M9 kept | 0 cells added, moved, removed or resized, 30 nets rerouted (bound 81) | release-1.3, 0cd9f02 |

## Known weaknesses

- In release 1.0 and in the 1.1 and 1.3 draws alike, four mutants survive that no
  legal run at the ports can show (`runs/mutants.rst`): an inverted clock
  on one line-buffer SRAM (the SRAM does the same operations half a cycle
  early), the bridge's `armed` flag
  stuck at 1 (no legal reset length reaches it), an inverted test enable on
  one clock gate (power only) and, in control logic, an acknowledge that
  falls one core cycle late (no wait state is added at the design's
  clocks).
- The SRAM power of the drop and power checks is the views' own power plus
  the specification's 3.5 mW and 1.2 mW a macro, since the sign-off adds
  the per-macro figures of the limits to what the views state. That gives
  131.3 mW of SRAMs against 37.6 mW, so power (190.3 mW) and drop are
  pessimistic estimates. The drop is solved at the bump offset of the
  physical datasheet only, and it leaves the chip 0.50% of the 3% on VSS
  (`doc/physical.rst`, section 3). On route-04 other offsets read up to
  0.71 points worse on VDD and 0.14 on VSS (`runs/review-01.rst`).
- The register insertion of `core_clk` spreads over 41.4 ps at SS on
  route-06, against 22.9 ps on route-04, and the SLVT share is 2.6 points
  under its limit (`runs/clock-tree-02.rst`, `runs/route-06.rst`).
- Revision 1.1 commits the threshold in the core cycle in which the write
  to `ERR_THRESH_HI` reaches the register file, which the ports cannot
  show. The testbench checks the port-level bounds of the interface
  datasheet, section 5.2, over 88 commits, and the equivalence proof ties
  the ECO's netlist to the patched RTL. A held word loaded on the setup
  phase's fields alone would pass the bench, since the specification leaves
  the held word open after an APB reset in mid-write (`runs/bench-1.1.rst`).
- The ECO's address decode loads the request fields' nets, so the shift
  mode's setup slack fell from +80.5 ps to +33.7 ps (`runs/signoff-06.rst`),
  and to +32.6 ps in revision 1.2, where the router moved neighbouring
  wires of that path to make room for tie nets (`runs/eco-02.rst`).
- The spares' reach leaves 1.5 um to the 25 um limit (23.50 um worst), and
  about half of the tiles reach their points partly through neighbouring
  clusters, since their centres fall on SRAMs. The procedure for a spare
  register's clock leaf, scan stitch and hold at FF (`doc/physical.rst`,
  section 9.4) has been timed for the one register of revision 1.3 only,
  on an ungated leaf beside its chain neighbours; a register in a gated
  pipeline has not been tried. After the base is fixed the only delay
  cells are each cluster's BUFx2 and inverter pairs.
- The unused spares are outside the scan chains and drive nothing, so a
  manufacturing fault in one is found only once a metal change has put it
  into use, and the used spares of 1.3 have had no fault simulation.
- The leaf of `CTRL[4:0]` was full, so the mask register hangs on a
  neighbouring ungated leaf and is clocked 9.0 to 9.5 ps before the other
  `CTRL` bits at SS (`runs/eco-03.rst`).
- The proof of the 1.3 netlist names the used spare register after the RTL
  register it holds in its own copy of the netlist
  (`reports/metal_registers.txt`), since under its spare's name the proof
  found no relation and gave no answer. The sign-off's own equivalence
  check paired them unaided.
- A second draw of the register, interval and top mutants with another
  seed caught 17 of 20 in control logic; its three survivors lie in the
  1.0 interval control and have not been followed up, and one may not be
  visible at the ports (`runs/bench-1.3.rst`).
- The 1.3 bench checks the mask at the ports only: the core cycle in which
  a write of `CTRL` takes effect is not observable, so `mon_alarm` is
  judged against the mask from the rise of `apb_pready` on, and either
  value is accepted during the transfer (`runs/bench-1.3.rst`).
- The Liberty views carry no arcs for the ports that a mode makes false
  (`scan_in` and `scan_out` in the functional mode, the functional ports in
  the shift mode, run views-03). Their clock-to-output arcs carry no
  derate, so the chip must derate the macro's cells by 5%, and their
  read-back comparison checks one point of each table (the physical
  datasheet, section 7).
- The sign-off's `rtl` check rests 52 of 46,101 compare points on random
  cycles rather than a proof, and its DRC deck ran on 90 of the die's 450
  windows (`runs/signoff-05.rst`).
- The check of the drop before routing (`make ir`) uses the 98 mW budget,
  not the workload's power, and is not in CI.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the four-state reset simulation, the
1.0 layout at full size through detailed routing with its gate on router
violations and slack, the equivalence proof of the routed netlist, the scan
shift simulation of the routed netlist, the early sign-off of the placed
design, and the floorplan and scan check. It then runs the same function
checks on the patched revision 1.1 design, the mutant draw in its
registers, and the ECO on the routed 1.0 database through detailed routing
with its gate, its equivalence proof against the patched RTL and its shift
simulation, then the revision 1.2 spares on the 1.1 database through
detailed routing with their gate, their equivalence proof against the
patched RTL and the spare check, and the revision 1.3 change on the 1.2
database with the function checks and register draw of its patched
design, its gate, its proof against the patched RTL, the spare check and
its shift simulation. The layout stages are make targets of their own
(`make place`, `make backend`, `make eco-layout`, `make spares-layout`,
`make metal-layout`); `make signoff` rebuilds the 1.0 macro to GDS and its
hand-off views, runs the whole sign-off and the project's own checks (`make
own-checks`) on it, then applies the ECO and does the same for revision 1.1
(`signoff/mim_top-eco1.toml`, `make eco-own-checks`), adds the spares and
does the same for revision 1.2 (`signoff/mim_top-eco2.toml`, `make
spares-own-checks`), and makes the metal-only change and does the same for
revision 1.3 (`signoff/mim_top-eco3.toml`, `make metal-own-checks`). `make
handoff` collects the revision 1.3 macro's layout, abstract, timing views
of both modes, netlist, parasitics, constraints, loop report and spare
list in `build/mim_top-eco3/handoff/` with a manifest, and `make
handoff-1.2`, `make handoff-1.1` and `make handoff-1.0` the earlier sets in
their own folders. The sign-off
drop is fed at the bump points of `signoff/mim_top.bumps.toml`, which
`make bump-sources` writes from the routed layout and `make signoff` checks
against it. The build folder is `build/`.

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
| `doc/design_review.rst` | Review findings of the design, of revision 1.1, of the spare-cell plan and of revision 1.3, and their covering runs |
| `eco/` | Revisions 1.1 and 1.3: RTL and testbench patches and the layout scripts of each change; revision 1.2: the spare-cell scripts |
| `runs/README.rst` | Table of the implementation runs, with a record of each |
