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
fakeregfile_128x64 in the histogram copies), and about 1,200 spare cells for
metal-only changes. A second speed grade, revision 2.1, runs the core clock
at 1.5 GHz (666 ps) for the chip's faster part, on the same outline, pins
and M9 straps.

![Routed mim_top 2.1, cells and macros](runs/layout-2.1.png)

The picture shows the routed layout of revision 2.1 before fill (run
layout-2.1-03 with the ECO margin of commit 2868d6e, `make grade-picture`),
cells and macros only: the eight line-buffer SRAMs in two rows of four lane
groups, the histogram SRAMs in four pairs along the north edge with their
pipelines in the channels between them, and the LLR capture band along the
south edge.

**Two grades are released. Release 2.1, commit 3113050, is the 1.5 GHz
grade, signed off at 666 ps; release 1.4.1, commit a290ff8, stays the
1.41 GHz macro.** Revision 2.1 is revision 2.0 with the error-run tracking
of the burst unit mended: when `ACC_EN` rises with `HIST_EN` at 0, tracking
now starts with the first beat of the first interval (`doc/plan.rst`,
section 3.6), where every earlier release lost or shortened the run that
the first beat left open and judged the burst alarm one beat early. The
burst-start test (`tests/burst_start/`) shows the fault on 1.4 and none on
2.1 (`runs/burst-start.rst`). The grade is laid out anew from RTL at 666 ps
(`doc/physical.rst`, sections 12 and 13) with the 1.4 pins, outline and M9
straps, so the chip takes either grade in the same place
(`doc/integration.rst`, section 15). In `make signoff` from a fresh clone
of commit 3113050, with an empty build folder and home folder, the grade's
whole sign-off ended in `SIGNOFF PASS mim_top-1500: 29 passed`, with setup
+8.7 ps at SS, hold +4.8 ps at FF and its figures as recorded, and its own
checks passed. The clone rebuilt the 1.0 to 1.4 layouts byte for byte and
was stopped before their sign-offs, which this release leaves unchanged
and which passed in release 2.0. `signoff run signoff/mim_top-1500.toml
--release` in the checkout ended in `SIGNOFF PASS mim_top-1500: 30
passed` against the locked limits and the frozen 1.4 pins, outline and M9
(`runs/signoff-13.rst`, `runs/release-2.1.rst`).

Every release up to 2.0 keeps the tracking fault, and 1.0 to 1.4 also the
core-reset window fault that 2.0 mended. Both are errata with workarounds
(below, and `doc/integration.rst`, section 16).

**The 1.41 GHz macro is signed off and released as mim_top 1.4.1, commit a290ff8:
the 1.4 macro, unchanged, with the tests that the held testbench of 1.4 had
left open** (`runs/bench-1.4.1.rst`, `runs/release-1.4.1.rst`). A wrapper of
the bench counts the edges at every histogram register file's port clock
in every cycle and fails on an edge without its enable, an enable without
an edge, or a port that is not clocked once a cycle in shift, on the 1.4
RTL and on both 1.4 netlists, and seven bad copies of the SRAM wrapper are
seen to fail it in CI. The mutant survivors have tests or lockstep runs,
and the bench gains a shift and capture run. No mended 1.41 GHz layout has
been made: 2.1 is signed off at 666 ps only.

Release 1.4 (commit 8ccfc93) gates the clock of each port of the eight
histogram SRAMs by that port's own enable, since those ports are requested
in under 2% of the workload's cycles (`doc/plan.rst`, section 5, run
power-01), at 130.4 mW against 190.4 mW for release 1.3. The histogram SRAM
views fall from 61.7 mW to 1.9 mW, and the static drop from 2.09% and
2.50% to 2.09% on VDD and 2.42% on VSS. The change is an ECO on the routed
1.3 database: 16 clock gates, 16 pin buffers and 106 hold cells on free
sites, no cell of 1.3 moved, removed or resized, 281 nets rerouted in M1 to
M7 (run eco-04, `doc/physical.rst`, section 11). Function, ports, pins,
outline, registers, `ID` (0x4D494D13), scan chains and the M8 and M9 grid
are those of 1.3. On the 1.4.1 commit `make signoff` from a fresh clone,
with an empty build folder and home folder, rebuilt the 1.0 to 1.4 layouts
byte for byte and signed off all five configurations with the new
testbench and the project's own checks passing (`SIGNOFF PASS
mim_top-eco4: 29 passed`), and `signoff run --release` of the 1.4
configuration in the checkout ended in `SIGNOFF PASS mim_top-eco4: 30
passed` against the locked limits, the frozen 1.3 layout and the change's
goals (`runs/release-1.4.1.rst`). Every target below is met.
Power, IR drop and the paths through the SRAMs rest on the SRAMs'
typical-only views, so those figures are estimates. What remains open is
listed under Known weaknesses. The hand-off set and what the chip must
provide are described in the integration datasheet (`doc/integration.rst`),
and the tools that the flow runs in `tools/README.rst`.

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
- 1.3 (commit 0cd9f02, `runs/release-1.3.rst`): the metal-only script of
  `eco/` on the rebuilt 1.2 database, `make metal-layout`, `make
  handoff-1.3`.
- 1.4 (commit 8ccfc93, `runs/release-1.4.rst`): the clock-gate scripts
  of `eco/` on the rebuilt 1.3 database, with the testbench of 1.3.
- 2.0 (commit 39adac7, `runs/release-2.0.rst`): `make grade-layout` and
  `make grade-handoff` at that commit, which build the grade from the 1.4
  sources with `eco/rev-2.0-rtl.patch` and the layout scripts with
  `flow/rev-2.0-flow.patch` alone.

Release 1.4.1 is the same macro as 1.4 (`make gates-layout`, `make
handoff`) with the 1.4 testbench patch `eco/rev-1.4-tb.patch`, the port
clock check and the tests of the survivors. Release 2.1 is built by `make
grade-layout` from the 1.4 sources with `eco/rev-2.0-rtl.patch` and
`eco/rev-2.1-rtl.patch`, the constraints of `constraints/1500/` and the
layout scripts with `flow/rev-2.0-flow.patch` and `flow/rev-2.1-flow.patch`,
and `make grade-handoff` collects its hand-off set. Every patch and script
of 1.1 to 1.4 is still in use, since 1.4.1 is built from them.

## Errata of released revisions

The faults that released revisions keep are given in the following table.
The integration datasheet, section 16, gives each in full.

| Fault | Revisions | Workaround | Test (fails on the faulty revisions) |
|---|---|---|---|
| The APB reset shortens the core-reset window, so a transfer held through both resets can complete at the third or fourth `pclk` edge when `presetn` rises from 2.75 ns before to 7.75 ns after `core_rst_n` | 1.0 to 1.4 | release `presetn` at least 8 ns before or 12 ns after `core_rst_n`, or issue no transfer before the sixth `pclk` edge after the later release | `make reset-window-1.4` |
| When `ACC_EN` rises with `HIST_EN` at 0, the run left open by the first interval's first beat is dropped, so a `SNAP_SHORT` count of that interval can be off by one and a long run can miss the burst alarm; the alarm is also judged one beat early | 1.0 to 2.0 | set `HIST_EN` before `ACC_EN` and keep it while `ACC_EN` is 1, or discard the short-run counts of the first interval after each rise of `ACC_EN` | `make burst-start-1.4` |

## Targets of release 2.1

The targets of the specification are compared with the measured figures
of revision 2.1 in the following table. The limits are those of the
grade (`signoff/mim_top-1500.limits.toml`): every target of the
specification with the core clock at 666 ps and the SRAM access power
scaled to it. The figures come from the final layout of revision 2.1
(database d13ab20af453, files of commit 2868d6e, the layout of run
layout-2.1-03 with the routed ECO of that commit) and its sign-off
signoff-13 (commit 3113050, whose build inputs release 2.1 keeps).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 666 ps, setup slack >= 0 | +8.7 ps sign-off (the corrected-bit input `cb_data[88]`), +17.6 ps flow | signoff-13, 3113050 |
| Hold at FF, routed | slack >= 0 | +4.8 ps functional (a histogram SRAM input), +7.3 ps shift | signoff-13, 3113050 |
| APB clock, 250 MHz | slack >= 0 | met (in the SS figure above) | signoff-13, 3113050 |
| Shift mode, 200 MHz | slack >= 0 | +94.5 ps setup, +7.3 ps hold | signoff-13, 3113050 |
| Loop paths (accumulators, histogram increment) | slack >= 0, no exception | +69.3 ps worst, over one 666 ps cycle | loops-2.1, 2868d6e (`make grade-timing`) |
| Cells | about 80,000 | 84,219 synthesized, 94,612 routed, spares apart | signoff-13, 3113050 |
| Spare cells | 1% to 2%, placed by the flow | 1,210 spares (1.28%) in 121 clusters | layout-2.1-03, 2868d6e (`make grade-check-spares`) |
| Spare reach | every register and SRAM pin within 25 um of a cluster | 23.43 um worst | layout-2.1-03, 2868d6e (`make grade-check-spares`) |
| SLVT share | at most 28% of cells | 24.5% routed, spares apart | layout-2.1-03, 2868d6e (`make grade-own-checks`) |
| Outline, pins, M9 straps | those of 1.4 | 0 changes in ports, pins, pin order, outline and M9; drop-in check passes | signoff-13, 3113050 (`make check-dropin`) |
| Starting utilization | 62% (1.4 outline kept) | 63.42% | layout-2.1-03, 2868d6e |
| Reserved M7 tracks | one in three | 1,286 of 1,286 obstructed, none used | layout-2.1-03, 2868d6e (`make grade-own-checks`) |
| Clock slew, every tree pin | 60 ps | 50.9 ps SS, 35.9 ps TT, 31.1 ps FF, both modes | layout-2.1-03, 2868d6e (`make grade-own-checks`) |
| Port registers against mean arrival | within 30 ps | +26.6 ps SS, +8.4 ps FF | layout-2.1-03, 2868d6e (`make grade-own-checks`) |
| Router violations, wiring faults | 0 | 0, 0 | layout-2.1-03, 2868d6e |
| Static IR drop, fed at the bumps | at most 3% per rail | 2.26% VDD (5.2 mV left), 2.87% VSS (0.9 mV left) at 141.1 mW (estimate) | signoff-13, 3113050 |
| Power at TT on the workload | at most 142.6 mW, the plan's 139.8 mW with 2% (150 mW ceiling) | 141.1 mW (estimate) | signoff-13, 3113050 |
| Throughput | 16 symbols per cycle | 16 (bench run `workload` at 0.666 ns) | signoff-13, 3113050 |
| DRC and LVS | no violation | 0 violations, 7 of 7 LVS items | signoff-13, 3113050 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.4% branches | signoff-13, 3113050 |
| Mutants | 85% of all, 70% in control | 93.3%, 95.0%; burst unit and top alone 93.3% (28 of 30), 100% (20 of 20); APB slave and top alone 86.7% (26 of 30), 95.0% (19 of 20) | signoff-13, 3113050 (`make grade-mutants-burst`, `grade-mutants-apb`) |
| Run tracking at the first interval | tracking from the first beat of the first interval, a run kept through a handover from `ACC_EN` to `HIST_EN` | 60 cases at each of 0.5, 0.666, 0.709, 1.0 and 1.3 ns, none failing (1.4: 24 of 60 failing, a listed miss) | c13e2d5 (`make burst-start`, `burst-start-1.4`) |
| Core-reset window | `apb_pslverr` through the 4th `pclk` edge, OKAY from the 6th, both resets at any spacing | 18,720 cases at each of 0.5, 0.666, 0.709 and 1.0 ns, none failing (1.4: 3,505 to 4,319 failing, a listed miss) | 2868d6e (`make reset-window`, `reset-window-1.4`) |
| Histogram SRAM port clocks | one edge in each cycle with the port enabled, none without | 12 RTL runs at 0.666 ns and 3 runs of each netlist | layout-2.1-03, 2868d6e (`make grade-sram-clock`, `grade-sram-clock-netlists`) |
| Equivalence, final netlist to 2.1 RTL | proved | equivalent | 2868d6e (`make grade-equiv`) |
| 2.1 RTL against the 1.4 RTL | equal in every module but the APB slave and the burst unit | every other file the same byte for byte, and the flat references of both with those two modules boxed the same file; the checker takes no reference as its second design, so no proof was run between the two | `make grade-rtl-diff` |

## Targets of release 1.4.1

The targets of the specification are compared with the measured figures of
revision 1.4 in the following table. Each figure names the run and the
commit it comes from; runs are recorded in `runs/`. The release runs,
release-1.4 on commit 8ccfc93 and release-1.4.1 on commit a290ff8, rebuilt
the layouts of route-06 and eco-01 to eco-04 byte for byte and repeated
every sign-off figure of signoff-09.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, routed | 709 ps, setup slack >= 0 | +14.3 ps sign-off, +10.2 ps flow | signoff-09, 550ab95 |
| Hold at FF, routed | slack >= 0 | +2.6 ps sign-off functional (a histogram SRAM input), +7.5 ps shift | signoff-09, 550ab95 |
| APB clock, 250 MHz | slack >= 0 | met (in the SS figure above) | signoff-09, 550ab95 |
| Shift mode, 200 MHz | slack >= 0 | +32.6 ps setup, +7.5 ps hold | signoff-09, 550ab95 |
| Loop paths (accumulators, histogram increment) | slack >= 0, no exception | +69.0 ps worst | eco-04, 61c3bd0 (`make gates-timing`) |
| Cells | about 80,000 | 80,446 synthesized (patched 1.4 RTL), 91,869 routed, spares apart | signoff-09, 550ab95 |
| Spare cells | 1% to 2% of the routed cells | 1,190 spares (1.30%), 10 in use, none by 1.4 | signoff-09, 550ab95 (`make gates-check`) |
| Spare reach | every register and SRAM pin within 25 um of a cluster | 23.50 um worst, unused spares only | signoff-09, 550ab95 (`make gates-check`) |
| SLVT share | at most 28% of cells | 25.4% routed, spares apart | signoff-09, 550ab95 (`make gates-own-checks`) |
| Outline | 1.4:1, long edges north and south | 246.83 x 176.31 um, 1.400:1, die 43,519.3 um2 (goal 43,520), unchanged from 1.0 | signoff-09, 550ab95 |
| Starting utilization | 62% | 62.03% (release 1.0 netlist) | route-06, c3b2d8f |
| Reserved M7 tracks | one in three | 1,286 of 1,286 obstructed, none used | signoff-09, 550ab95 (`make gates-own-checks`) |
| Clock slew, every tree pin, gates included | 60 ps | 55.2 ps SS, 40.5 ps TT, 33.8 ps FF, both modes | signoff-09, 550ab95 (`make gates-own-checks`) |
| Port registers against mean arrival | within 30 ps | +17.5 ps SS, +9.2 ps FF | signoff-09, 550ab95 (`make gates-own-checks`) |
| Router violations, wiring faults | 0 | 0, 0 | eco-04, 61c3bd0 |
| Static IR drop, fed at the bumps | at most 3% per rail | 2.09% VDD (6.4 mV left), 2.42% VSS (4.1 mV left) at 130.4 mW (estimate) | signoff-09, 550ab95 |
| Power at TT on the workload | at most 133.2 mW, the plan's 130.6 mW with 2% (160 mW ceiling) | 130.4 mW (estimate), 190.4 mW in 1.3 | signoff-09, 550ab95 |
| Throughput | 16 symbols per cycle | 16 (bench run `workload`) | signoff-09, 550ab95 |
| DRC and LVS | no violation | 0 violations, 7 of 7 LVS items | signoff-09, 550ab95 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.4% branches (97.6% in 1.4) | release-1.4.1, a290ff8 |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | release-1.4.1, a290ff8 |
| Mutants of the clock gate wrapper and top alone | 85% of all, 70% in control | 26 of 30, 19 of 20 (18 in 1.4; none can fall in the boxed SRAM wrapper) | bench-1.4.1, 6648d55 (`make gates-mutants-sram`) |
| Histogram SRAM port clocks | one edge in each cycle with the port enabled, none without, one a cycle in shift | every cycle of 12 RTL runs and 3 runs of each 1.4 netlist; 7 of 7 bad copies caught | bench-1.4.1, a290ff8 (`make gates-sram-clock`, `gates-sram-clock-netlists`, `gates-sram-clock-cases`) |
| Equivalence, 1.4 netlist to patched 1.4 RTL | proved | equivalent | eco-04, 61c3bd0 (`make gates-equiv`) |
| Frozen 1.3 layout | ports, pins, outline, placement, clock tree, M8 and M9 kept | 138 cells added (bound 152), 0 moved, removed or resized, 281 nets rerouted (bound 303) | signoff-09, 550ab95 |

## Known weaknesses

Of release 2.1:

- The grade leaves the chip 0.9 mV of the 3% on VSS (2.1 mV in 2.0, 4.1 mV
  in 1.4) at an LLR port buffer on the south edge, which a chip can hardly
  hold, and 5.2 mV on VDD (integration datasheet, section 15). The grid and
  M9 straps are those of 1.4, kept for the drop-in, and only the bump
  offset of the integration datasheet, section 5.2, was solved. Power and drop
  rest on the typical-only SRAM views and add the specification's access
  power to them, so they are estimates.
- `make burst-start-1.4` and `make reset-window-1.4` fail, as they should:
  they are the listed misses of the releases that keep the errata. No
  mended 1.41 GHz layout exists; 2.1 is signed off at 666 ps only, and the
  1.41 GHz macro stays 1.4.1 with both errata.
- `ID` reads 0x4D494D13 in 1.3 to 2.1, as the held testbench requires, so
  software cannot tell 2.1 from 2.0 and applies the tracking workaround
  on every revision where it matters; the workaround is harmless on 2.1.
- The burst-start test reaches no run of 4 in its first-interval cases and
  keeps the burst alarm off in its handover case, so the burst alarm at the
  first beat and at the handover is covered by the burst unit's own bench
  (`make burst-unit`) and the review's model, not at the ports. The unit
  benches under `tests/unit/` other than the burst unit's are run by hand
  only, and the burst unit's bench models the 2.1 rule, so it fails on the
  1.0 unit of `rtl/`.
- The mutant draw in the burst unit keeps survivor 23 (`hist_en` held at 1
  in the handover term), which changes only the burst alarm of the one
  stage after `ACC_EN` falls, exactly as a write that reached the core a
  cycle later would, so no run at the ports can tell it apart
  (`runs/burst-start.rst`). Survivor 14 is caught by the burst-start test
  (`make burst-start-mutant`), not by the sign-off's bench, which is held.
- The path from `CTRL.ACC_EN` through the gate of the carried run into the
  burst unit's adder is new in 2.1. It is timed in full and has about
  +52 ps at SS (design review, section 7, B2), but a later layout that
  places the register file far from the burst units would see it first.
- The reset-window test runs with ideal flip-flops, so a synchronizer stage
  that resolves late is covered by the specification's derivation, not by
  simulation. The count of the core-reset window has no reset, so `pclk`
  must run during a core reset (the specification, section 5).
- The mutant draw in the APB slave and the top scores 86.7% of all, near
  the 85% bar; its survivors and their causes are listed in
  `runs/signoff-10.rst` and wait for the testbench's lock to be lifted.
- The drop-in check was seen to fail on a moved pin and on a moved M9
  strap; its comparisons of the outline and the obstructions have no bad
  input of their own. The sign-off's frozen table holds M9 alone, and the
  project's check stands in for M8's vias and obstructions.
- The 2.1 RTL is held to the 1.4 RTL outside the APB slave and the burst
  unit by comparing files and the flat references of both with those two
  modules boxed, not by a proof, since the equivalence checker takes no
  reference as its second design (`tools/README.rst`).
- CI took 67 minutes at commit f0744f9, beside two sign-offs, against the
  30 minutes it aims at; the grade's function checks, two mutant draws and
  the burst tests bound its function side.
- Release 2.1's fresh-clone `make signoff` ran the grade's part only; the
  1.x sign-offs, unchanged since release 2.0, were not run again
  (`runs/release-2.1.rst`).

Of release 1.4.1:

- The sign-off's mutant draw cannot reach the 1.4 port clock gates, since
  it boxes the SRAM wrapper as a macro, and its bench may not reach inside
  the design. The edge check is therefore a wrapper of the bench, run by
  make (`gates-sram-clock`, `gates-sram-clock-netlists`), and seven bad
  copies of the wrapper stand in for mutants (`runs/bench-1.4.1.rst`). It
  runs in zero delay, so a glitch at a gated pin is not seen.
- Hold at FF is +2.6 ps at the worst histogram SRAM input: the hold stage
  repaired to the flow's 5 ps margin, and the sign-off reads 2.4 ps less
  (`runs/eco-04.rst`).
- Software cannot tell 1.4 from 1.3, since both read `ID` 0x4D494D13; the
  register map is the same and no register changed.
- Mutant survivors that stay open: `armed` stuck at 1 in the APB bridge
  (1.0-15), whose state no legal run reaches, so only a proof under the
  reset rule would close it; the late fall of the acknowledge (1.0-105),
  which adds a wait state at a `core_clk` of 2.5 ns, a count that the
  specification leaves open; and bit 25 of `INTERVAL_COUNT` (1.4-12),
  which the 1.4 draw keeps because only the long test reaches it. Six
  more of the 1.4 and 1.3 draws, and two of 1.0, are shown unobservable by
  lockstep runs rather than a proof (`runs/bench-1.4.1.rst`, section 4).
- The long test of `INTERVAL_COUNT` takes about two minutes a design, so
  CI does not run it; `make signoff` and `make long-tests` do. It stops
  just past 2^25 intervals, without the wrap at 2^32.
- The bench fails on the unchanged design at other clock periods: at a
  `core_clk` of 2.5 ns reads at the sixth `pclk` edge after a core reset
  still end with `apb_pslverr`, and at 0.5 ns a read at the third edge
  completes. The interface datasheet, section 5.5, gives that window in
  `pclk` edges with no clock ratio, and the design meets it at the
  design's clocks only. This stays open for a later revision.
- Power and drop are pessimistic estimates: the sign-off adds the
  specification's 3.5 mW and 1.2 mW a macro to the views' own power. The
  drop is solved at the bump offset of the integration datasheet, section
  5.2, only, and leaves the chip 4.1 mV of the 3% on VSS.
- The register insertion of `core_clk` spreads over 41.4 ps at SS, and the
  gated histogram SRAM pins arrive up to 11.5 ps after the register mean at
  SS, their hold being met by hold cells (`doc/physical.rst`, section 4.2).
- The shift mode's setup slack is +32.6 ps, on the register file's address
  decode, and the shift-mode setup of `scan_en` in the timing views grew by
  10.7 ps in 1.4, since the gates' test enables hang on its tree.
- The spares' reach leaves 1.5 um to the 25 um limit, the procedure for a
  spare register has been tried on one ungated leaf only, and no spare has
  had a fault simulation (`runs/eco-03.rst`).
- The core cycle in which a write of `ERR_THRESH_HI` or `CTRL` takes effect
  is not observable at the ports, so the bench judges those writes at the
  ports' bounds (`runs/bench-1.1.rst`, `runs/bench-1.3.rst`).
- The proof of the final netlist names the used spare register of 1.3
  after the RTL register it holds, since under the spare's name the proof
  gave no answer (`tools/README.rst`).
- The Liberty views carry no arcs for the ports that a mode makes false and
  no derate, and their read-back compares one point of each table (the
  physical datasheet, section 7).
- The sign-off's `rtl` check rests 50 of 46,216 compare points on random
  cycles rather than a proof, and its DRC deck ran on 90 of the die's 450
  windows (`runs/signoff-09.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It first checks that the build folder has 12 GB free, since a run peaks
at 9.3 GB there. It then patches the sources of each revision and runs two
sides at once, each on cores of its own (8 for the layout, 7 for the
rest). One side
runs the reference model's tests and the sign-off command's lock, design,
bench, coverage and mutant checks of the 1.0 design and of the patched 1.1,
1.3 and 1.4 designs, with the mutant draws in the modules that 1.1, 1.3 and
1.4 change, the port clock check of 1.4 on its RTL with the seven bad
copies of the SRAM wrapper (`make gates-sram-clock-cases`), and the
lockstep runs of the mutant survivors (`make lockstep`, `make
lockstep-bad`). The other runs the four-state reset simulation, the 1.0 layout
at full size through detailed routing with its gate on router violations
and slack, the equivalence proof and shift simulation of the routed
netlist, the early sign-off of the placed design beside the later stages,
and the floorplan and scan check, then each revision on the database
before it through detailed routing: the 1.1 ECO, the 1.2 spares, the 1.3
metal-only change and the 1.4 clock gates, each with its gate, its proof
against its patched RTL and its shift simulation or spare check. No check
leaves CI for 1.4. CI also takes revision 2.1: its function checks
(`make grade-signoff-function`), its mutant draws in the APB slave and the
burst unit (`make grade-mutants-apb`, `make grade-mutants-burst`), its
SRAM port clock check on the RTL, the reset-window test and the bench's
reset runs at four core periods, and the burst-start test with the run
that shows it catching the burst unit's survivor (`make burst-start`,
`make burst-start-mutant`) on the function side, and on the layout side
its layout at full size through detailed routing with its gate, proof,
shift simulation, floorplan, spare and drop-in checks, the pin table
check and its early sign-off. The drop-in check reads the 2.1 and 1.4
abstracts alone; the timing views of 2.1 are built and read back by `make
signoff`, to keep CI near 30 minutes. The layout stages are make targets of their own (`make
place`, `make backend`, `make eco-layout`, `make spares-layout`, `make
metal-layout`, `make gates-layout`); `make signoff` rebuilds the 1.0 macro
to GDS and its hand-off views, then the 1.5 GHz grade from RTL
(`signoff/mim_top-1500.toml`, `make grade-signoff`, which runs the whole
sign-off and `make grade-own-checks`), then runs the whole sign-off and the
project's own checks (`make own-checks`) on 1.0, then does the same for
each later revision on the database before it: the ECO of revision 1.1
(`signoff/mim_top-eco1.toml`, `make eco-own-checks`), the spares of 1.2
(`signoff/mim_top-eco2.toml`, `make spares-own-checks`), the metal-only
change of 1.3 (`signoff/mim_top-eco3.toml`, `make metal-own-checks`) and
the clock gates of 1.4 (`signoff/mim_top-eco4.toml`, `make
gates-own-checks`, which also runs the port clock check on the 1.4
synthesized and final netlists), and ends with the long test of
`INTERVAL_COUNT` on the 1.0 and 1.4 RTL (`make long-tests`, about two
minutes a design), which CI does not run. `make grade-handoff` collects
the 2.1 set in `build/mim_top-1500/handoff/` with a manifest naming
revision 2.1, and
`make handoff` collects the revision 1.4 macro's
layout, abstract, timing views of both modes, netlist, parasitics,
constraints, loop report and spare list in `build/mim_top-eco4/handoff/`
with a manifest, and `make handoff-1.3`, `make handoff-1.2`, `make
handoff-1.1` and `make handoff-1.0` the earlier sets in their own folders.
The sign-off drop is fed at the bump points of
`signoff/mim_top.bumps.toml`, which `make bump-sources` writes from the
routed layout and `make signoff` checks against it. The build folder is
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
| `doc/design_review.rst` | Review findings of the design, of revision 1.1, of the spare-cell plan and of revisions 1.3, 1.4, 2.0 and 2.1, and their covering runs |
| `eco/` | Revisions 1.1, 1.3 and 1.4: RTL and testbench patches and the layout scripts of each change; revision 1.2: the spare-cell scripts; revisions 2.0 and 2.1: their RTL patches |
| `flow/grade.mk`, `flow/rev-2.0-flow.patch`, `flow/rev-2.1-flow.patch`, `constraints/1500/` | The 1.5 GHz grade: its make, its changes to a copy of the layout scripts and its constraints by mode |
| `tests/` | Reference model tests, unit benches, the long test, the reset-window and burst-start tests, the lockstep runs of mutant survivors and the project's bad inputs (`tests/cases/`) |
| `runs/README.rst` | Table of the implementation runs, with a record of each |
