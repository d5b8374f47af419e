#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Workload power by kind and unit, and revision 1.4
# =============================================================================

import argparse
import json
import os
import re
import statistics
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/mim_top-eco3", help="sign-off folder of revision 1.3")
parser.add_argument("--instances", help="default SIGNOFF/power/instances.tsv")
parser.add_argument("--activity", help="default SIGNOFF/activity/activity.tcl")
parser.add_argument("--report", help="default SIGNOFF/report.json")
parser.add_argument("--limits", default="signoff/mim_top.limits.toml")
parser.add_argument("--hold-cells", type=int, default=110, help="hold cells expected at the SRAM inputs")
parser.add_argument("--gated", help="write the gated view power of each histogram SRAM here (instance, watts)")
args = parser.parse_args()

instances_path = args.instances or os.path.join(args.signoff, "power", "instances.tsv")
activity_path = args.activity or os.path.join(args.signoff, "activity", "activity.tcl")
report_path = args.report or os.path.join(args.signoff, "report.json")

HIST_CELL = "fakeregfile_128x64"
LINE_CELL = "fakeram7_64x256"
COPIES = 8
GATES = 16
BUFFERS = 16

# Both SRAM views charge this energy on every rise and every fall of a clock pin
CLOCK_PIN_J = 1.345e-12


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def opened(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def mw(watts):
    return f"{1e3 * watts:.3f}"


def table(headers, rows, left=1):
    """Print rows as columns, the first LEFT of them aligned left."""
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]

    def line(row):
        cells = [str(value).ljust(widths[i]) if i < left else str(value).rjust(widths[i]) for i, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    print(line(headers))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print(line(row))
    print()


def title(text):
    print("=" * 78)
    print(text)
    print("=" * 78)
    print()


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Power of every leaf instance on the workload
instances = []
with opened(instances_path) as handle:
    header = handle.readline().rstrip("\n")
    if header.split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path}:1: unexpected header {header!r}")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            # A line cut short can still hold numbers, but not a matching sum
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise ValueError
        except ValueError:
            fail(f"{instances_path}:{number}: cannot parse {line.rstrip()!r}")
        instances.append((fields[0], fields[1], internal, switching, leakage, total))
if not instances:
    fail(f"{instances_path}: no instances")
by_name = {row[0]: row for row in instances}

# Pin activity of the workload: transitions per second and the time high.
# The file ends in the Tcl that applies it, which is skipped.
activity = {}
setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with opened(activity_path) as handle:
    trailer = False
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if trailer or line.startswith("foreach {objects setter}"):
            trailer = True
            continue
        match = setting.match(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{activity_path}:{number}: cannot parse {line[:120]!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
if not activity:
    fail(f"{activity_path}: no pin activity")


def pin(name):
    if name not in activity:
        fail(f"{activity_path}: no activity for {name}")
    return activity[name]


def instance(name):
    if name not in by_name:
        fail(f"{instances_path}: no instance {name}")
    return by_name[name]


with opened(report_path) as handle:
    try:
        figures = json.load(handle)["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        fail(f"{report_path}: not a sign-off report with figures")


def figure(name):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        fail(f"{report_path}: figure {name} is missing")
    return float(value)


power_w = 1e-3 * figure("power_mw")

with opened(args.limits) as handle:
    try:
        limits = tomllib.loads(handle.read())
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.limits}: {error}")
added_w = {}
for cell in (LINE_CELL, HIST_CELL):
    try:
        added_w[cell] = 1e-3 * float(limits["power"]["macro_mw"][cell])
    except (KeyError, TypeError, ValueError):
        fail(f"{args.limits}: power.macro_mw.{cell} is missing")

core_rate = pin("core_clk")[0]
pclk_rate = pin("pclk")[0]


def full_rate(name):
    rate, duty = pin(name)
    return abs(duty - 0.5) < 0.02 and any(abs(rate - clock) < 0.001 * clock for clock in (core_rate, pclk_rate))


# -----------------------------------------------------------------------------
# Power by kind
# -----------------------------------------------------------------------------

KINDS = [
    "histogram SRAM views",
    "line-buffer SRAM views",
    "clock tree cells",
    "registers",
    "combinational logic",
]

# Clock tree cells are the names that clock tree synthesis and the SRAM
# branches give their buffers, and every clock gate. Registers are the other
# cells with a CLK pin, which are exactly the DFF and SDF masters.
CLOCK_NAMES = ("clkbuf_", "clkload", "sram_clk_")
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")


def kind_of(name, cell):
    if cell == HIST_CELL:
        return KINDS[0]
    if cell == LINE_CELL:
        return KINDS[1]
    if cell.startswith("ICG") or name.startswith(CLOCK_NAMES):
        return KINDS[2]
    if cell.startswith(("DFF", "SDF")):
        return KINDS[3]
    if cell.startswith(PHYSICAL_CELLS):
        return None
    return KINDS[4]


sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
physical = [0, 0.0]
unclassed_clock = 0
for name, cell, internal, switching, leakage, total in instances:
    kind = kind_of(name, cell)
    if kind is None:
        physical[0] += 1
        physical[1] += total
        continue
    entry = sums[kind]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += total
    if kind != KINDS[2] and name + ".Y" in activity and full_rate(name + ".Y"):
        unclassed_clock += 1

clocked = {name.rsplit(".", 1)[0] for name in activity if name.endswith(".CLK")}
registers = {row[0] for row in instances if kind_of(row[0], row[1]) == KINDS[3]}
gates = {row[0] for row in instances if row[1].startswith("ICG")}
if clocked - registers - gates:
    fail(f"{len(clocked - registers - gates)} instances have a CLK pin in {activity_path} but no DFF, SDF or ICG "
         f"cell in {instances_path}, such as {sorted(clocked - registers - gates)[0]}")
if (registers | gates) - clocked:
    fail(f"{len((registers | gates) - clocked)} DFF, SDF and ICG cells have no CLK activity")

access_w = {KINDS[0]: COPIES * added_w[HIST_CELL], KINDS[1]: COPIES * added_w[LINE_CELL]}
total_w = sum(entry[4] for entry in sums.values()) + physical[1] + sum(access_w.values())

title("Power by kind on the workload, TT (mW)")
rows = []
for kind in KINDS:
    count, internal, switching, leakage, total = sums[kind]
    added = access_w.get(kind, 0.0)
    rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(added), mw(total + added),
                 f"{100.0 * (total + added) / total_w:.1f}"])
rows.append(["total", sum(entry[0] for entry in sums.values()),
             mw(sum(entry[1] for entry in sums.values())), mw(sum(entry[2] for entry in sums.values())),
             mw(sum(entry[3] for entry in sums.values())), mw(sum(access_w.values())), mw(total_w), "100.0"])
rows.append(["report.json power_mw", "", "", "", "", "", mw(power_w), ""])
table(["kind", "cells", "internal", "switching", "leakage", "limits", "total", "%"], rows)
print(f"SRAM access power of the limits: {COPIES} x {1e3 * added_w[LINE_CELL]:g} mW ({LINE_CELL}) "
      f"+ {COPIES} x {1e3 * added_w[HIST_CELL]:g} mW ({HIST_CELL})")
print(f"fill and tap cells left out: {physical[0]} cells, {mw(physical[1])} mW")
print(f"cells outside the clock tree with an output at a clock's full rate: {unclassed_clock}")
print(f"difference to power_mw: {1e3 * (total_w - power_w):+.4f} mW")
print()
if abs(total_w - power_w) > 1e-5:
    fail(f"the instances and limits give {mw(total_w)} mW, report.json {mw(power_w)} mW")

# Same split as the sign-off's own power groups
rows = [
    ["clock tree cells / clock", mw(sums[KINDS[2]][4]), f"{figure('clock_power_mw'):.3f}"],
    ["registers / sequential", mw(sums[KINDS[3]][4]), f"{figure('sequential_power_mw'):.3f}"],
    ["combinational logic / combinational", mw(sums[KINDS[4]][4]), f"{figure('combinational_power_mw'):.3f}"],
    ["SRAM views and limits / macro", mw(sums[KINDS[0]][4] + sums[KINDS[1]][4] + sum(access_w.values())),
     f"{figure('macro_power_mw'):.3f}"],
]
table(["kind / sign-off group", "here", "report.json"], rows)

# -----------------------------------------------------------------------------
# Power by unit
# -----------------------------------------------------------------------------

GENERATE = re.compile(r"^g_\w+\[\d+\]$")


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    depth = 0
    while depth < len(parts) - 1 and GENERATE.match(parts[depth]):
        depth += 1
    if depth < len(parts) - 1:
        depth += 1
    return ".".join(parts[:depth])


units = {}
for name, cell, internal, switching, leakage, total in instances:
    if cell.startswith(PHYSICAL_CELLS):
        continue
    entry = units.setdefault(unit_of(name), [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += added_w.get(cell, 0.0)

title("Power by unit on the workload, TT (mW)")
rows = []
for unit, (count, internal, switching, leakage, added) in sorted(units.items(), key=lambda item: -sum(item[1][1:])):
    total = internal + switching + leakage + added
    rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(added), mw(total),
                 f"{100.0 * total / total_w:.2f}"])
table(["unit", "cells", "internal", "switching", "leakage", "limits", "total", "%"], rows)

# -----------------------------------------------------------------------------
# Histogram SRAMs with gated port clocks
# -----------------------------------------------------------------------------

title("Histogram SRAMs with each port clock gated by its enable")
copies = []
for copy in range(COPIES):
    sram = f"g_copy[{copy}].u_hist_copy.u_hist_sram.u_sram"
    _, _, internal, switching, leakage, total = instance(sram)
    read_rate, _ = pin(sram + ".rclk")
    write_rate, _ = pin(sram + ".wclk")
    read_duty = pin(sram + ".ren_in")[1]
    write_duty = pin(sram + ".wen_in")[1]
    data_w = internal - CLOCK_PIN_J * (read_rate + write_rate)
    if data_w < -1e-9:
        fail(f"{sram}: the clock pins alone take more than the view's internal power")
    read_hz = read_rate / 2.0
    write_hz = write_rate / 2.0
    read_w = CLOCK_PIN_J * 2 * read_hz * read_duty
    write_w = CLOCK_PIN_J * 2 * write_hz * write_duty
    gated = leakage + data_w + switching + read_w + write_w
    copies.append(dict(copy=copy, sram=sram, view=total, leakage=leakage, data=data_w, switching=switching,
                       read_hz=read_hz, write_hz=write_hz, read_duty=read_duty, write_duty=write_duty,
                       read=read_w, write=write_w, gated=gated))

rows = []
for entry in copies:
    rows.append([f"g_copy[{entry['copy']}]", f"{entry['read_duty']:.5f}", f"{entry['write_duty']:.5f}",
                 f"{1e-9 * entry['read_hz']:.5f}", f"{1e3 * entry['view']:.4f}", f"{1e3 * entry['leakage']:.4f}",
                 f"{1e3 * entry['data']:.4f}", f"{1e3 * entry['read']:.4f}", f"{1e3 * entry['write']:.4f}",
                 f"{1e3 * entry['gated']:.4f}", f"{1e3 * (entry['view'] - entry['gated']):.4f}"])
view_sum = sum(entry["view"] for entry in copies)
gated_sum = sum(entry["gated"] for entry in copies)
rows.append(["sum", "", "", "", f"{1e3 * view_sum:.4f}", "", "", "", "", f"{1e3 * gated_sum:.4f}",
             f"{1e3 * (view_sum - gated_sum):.4f}"])
table(["copy", "ren_in duty", "wen_in duty", "f_core GHz", "view mW", "leakage", "data pins", "rclk", "wclk",
       "gated mW", "saving mW"], rows)

print("gated = leakage + data pins + output switching + 1.345 pJ x 2 x f_core x (ren_in duty + wen_in duty)")
print("data pins = view internal - 1.345 pJ x (rclk + wclk transitions per second)")
for entry in copies:
    sram_internal = instance(entry["sram"])[2]
    print(f"g_copy[{entry['copy']}]  data {1e3 * sram_internal:.5f} - 1.345 pJ x "
          f"{2e-9 * (entry['read_hz'] + entry['write_hz']):.5f} G/s = {1e3 * entry['data']:.5f} mW")
    print(f"           gated {1e3 * entry['leakage']:.5f} + {1e3 * entry['data']:.5f} + "
          f"{1e3 * entry['switching']:.5f} + 1.345 pJ x 2 x {1e-9 * entry['read_hz']:.5f} GHz x "
          f"({entry['read_duty']:.5f} + {entry['write_duty']:.5f}) = {1e3 * entry['gated']:.5f} mW")
print()

if args.gated:
    with open(args.gated, "w") as out:
        for entry in copies:
            out.write(f"{entry['sram']}\t{entry['gated']!r}\n")

# -----------------------------------------------------------------------------
# Expected power of revision 1.4
# -----------------------------------------------------------------------------

# Clock gates, from the gates already placed, whose CLK runs every cycle too
gate_rows = [row for row in instances if row[1].startswith("ICG")]
if not gate_rows:
    fail(f"{instances_path}: no ICG cells")
gate_w = statistics.mean(row[5] for row in gate_rows)

# Pin clock buffers, from the BUFx12f buffers of the SRAM branches, which
# toggle every cycle, with their dynamic power cut to the enabled cycles
branch_rows = [row for row in instances if row[0].startswith("sram_clk_driver") and row[1].startswith("BUFx12f")]
if not branch_rows:
    fail(f"{instances_path}: no BUFx12f SRAM branch buffers (sram_clk_driver*)")
branch_dynamic_w = statistics.mean(row[2] + row[3] for row in branch_rows)
branch_leakage_w = statistics.mean(row[4] for row in branch_rows)
buffer_w = sum(branch_dynamic_w * (entry["read_duty"] + entry["write_duty"]) + 2 * branch_leakage_w
               for entry in copies)

# Hold cells, from the hold buffers whose input toggles within the range of
# the histogram SRAMs' own inputs
input_rates = [rate for name, (rate, _) in activity.items()
               if re.match(r"g_copy\[\d\]\.u_hist_copy\.u_hist_sram\.u_sram\.(raddr|waddr|wdata|wmask|ren|wen)", name)
               and rate > 0]
if not input_rates:
    fail(f"{activity_path}: no activity on the histogram SRAM inputs")
lowest, highest = min(input_rates), max(input_rates)
hold_rows = [row for row in instances if row[1].startswith("HB") and row[0] + ".A" in activity
             and lowest <= activity[row[0] + ".A"][0] <= highest]
if not hold_rows:
    fail("no HB cells toggle within the range of the SRAM inputs")
hold_w = statistics.mean(row[5] for row in hold_rows)

saving_w = view_sum - gated_sum
added_cells_w = GATES * gate_w + buffer_w + args.hold_cells * hold_w
expected_w = power_w - saving_w + added_cells_w

title("Expected power of revision 1.4 on the workload, TT")
rows = [
    ["revision 1.3, report.json power_mw", "", mw(power_w)],
    ["histogram SRAM port clocks gated", "8 views", "-" + mw(saving_w)],
    [f"ICGx1 gates, CLK every cycle, mean of {len(gate_rows)} ICG cells", f"{GATES} x {1e6 * gate_w:.3f} uW",
     "+" + mw(GATES * gate_w)],
    [f"BUFx12f pin buffers, enabled cycles only, from {len(branch_rows)} sram_clk_driver",
     f"{BUFFERS} x {1e6 * buffer_w / BUFFERS:.3f} uW", "+" + mw(buffer_w)],
    [f"hold cells, mean of {len(hold_rows)} HB cells at {lowest:.3g} to {highest:.3g} /s",
     f"{args.hold_cells} x {1e6 * hold_w:.4f} uW", "+" + mw(args.hold_cells * hold_w)],
    ["revision 1.4, expected", "", mw(expected_w)],
]
table(["item", "count", "mW"], rows)
print(f"the limits' access power stays: {COPIES} x {1e3 * added_w[HIST_CELL]:g} + {COPIES} x "
      f"{1e3 * added_w[LINE_CELL]:g} mW = {mw(sum(access_w.values()))} mW, within both totals")
print(f"change: {1e3 * (expected_w - power_w):+.3f} mW ({100.0 * (expected_w - power_w) / power_w:+.1f}%)")
print()

# -----------------------------------------------------------------------------
# Further recovery
# -----------------------------------------------------------------------------

title("Further recovery without moving or resizing a placed cell")

# Registers on an ungated clock and their share of the ungated leaves
ungated = [row for row in instances if row[0] in registers and full_rate(row[0] + ".CLK")]
leaf_rows = [row for row in instances if row[0].startswith("clkbuf_leaf_") and full_rate(row[0] + ".Y")]
trunk_rows = [row for row in instances if row[0].startswith("clkbuf_") and not row[0].startswith("clkbuf_leaf_")]
leaf_w = sum(row[5] for row in leaf_rows)
leaf_share_w = leaf_w / len(ungated) if ungated else 0.0

# A register whose D changes in fewer than one cycle in a hundred costs
# almost only its clock, which a gate could stop in the other cycles
RARE = 0.01
rare = []
for row in ungated:
    clock_hz = pin(row[0] + ".CLK")[0] / 2.0
    changes = pin(row[0] + ".D")[0] / clock_hz
    if changes < RARE:
        rare.append((row, changes))
rare_w = sum(row[2] + leaf_share_w for row, _ in rare)
rare_saving_w = sum((row[2] + leaf_share_w) * (1.0 - changes) for row, _ in rare)
enabled = [(row, changes) for row, changes in rare if re.search(r"\$_S?DFF\w*E_", row[0])]
enabled_saving_w = sum((row[2] + leaf_share_w) * (1.0 - changes) for row, _ in enabled)
groups = {re.sub(r"\[\d+\]", "[]", row[0].split("$")[0]) for row, _ in enabled}

# Line-buffer SRAMs, whose clock pin the chip enable could gate
line_rows = []
line_saving_w = 0.0
for index in range(COPIES):
    sram = f"u_line_buffer.g_sram[{index}].u_lb_sram.u_sram"
    instance(sram)
    clock_rate = pin(sram + ".clk")[0]
    enable_duty = pin(sram + ".ce_in")[1]
    write_duty = pin(sram + ".we_in")[1]
    saving = CLOCK_PIN_J * clock_rate * (1.0 - enable_duty)
    line_saving_w += saving
    line_rows.append([f"g_sram[{index}]", f"{enable_duty:.5f}", f"{write_duty:.5f}",
                      f"{1e3 * CLOCK_PIN_J * clock_rate:.4f}", f"{1e3 * saving:.4f}"])
# Their gates and pin buffers would run in nearly every cycle
line_cost_w = COPIES * (gate_w + branch_dynamic_w * statistics.mean(float(row[1]) for row in line_rows)
                        + branch_leakage_w)
table(["line buffer", "ce_in duty", "we_in duty", "clk mW", "gated saves mW"], line_rows)

# Leakage of the standard cells by threshold voltage; the SRAM views' leakage is fixed
leak = {}
for name, cell, internal, switching, leakage, total in instances:
    if cell in (HIST_CELL, LINE_CELL) or cell.startswith(PHYSICAL_CELLS):
        continue
    base, _, vt = cell.rpartition("_")
    leak.setdefault(vt, {}).setdefault(base, []).append(leakage)
swap_w = 0.0
for base, values in leak.get("SL", {}).items():
    twin = leak.get("L", {}).get(base)
    if twin:
        swap_w += sum(values) - len(values) * statistics.mean(twin)
cell_leak_w = sum(sum(values) for masters in leak.values() for values in masters.values())
sram_leak_w = sums[KINDS[0]][3] + sums[KINDS[1]][3]

print(f"ungated registers: {len(ungated)} of {len(registers)}, {mw(sum(row[5] for row in ungated))} mW;"
      f" their {len(leaf_rows)} leaf buffers {mw(leaf_w)} mW ({1e6 * leaf_share_w:.3f} uW a register),"
      f" trunk {len(trunk_rows)} buffers {mw(sum(row[5] for row in trunk_rows))} mW")
print(f"of them with D changing in under {RARE:.0%} of cycles: {len(rare)}, internal and leaf share {mw(rare_w)} mW;"
      f" with an enable in the netlist name {len(enabled)}, in {len(groups)} register groups")
print(f"standard-cell leakage {mw(cell_leak_w)} mW (SL {mw(sum(map(sum, leak.get('SL', {}).values())))} mW),"
      f" SRAM view leakage {mw(sram_leak_w)} mW")
print()

# A figure marked as a bound takes each enable to be as rare as the changes
# of D, although an enable can be asserted while D keeps its value
yardstick_w = 0.01 * expected_w
candidates = [
    ["gate every rarely changing register by its D", "bound", "new enables, sinks off leaves", rare_saving_w],
    [f"  of which the {len(enabled)} with an enable", "bound", f"{len(groups)} gates or more, hold repair",
     enabled_saving_w],
    ["gate whole ungated leaves", "bound", "one enable for all sinks of a leaf", leaf_w],
    ["gate the line-buffer SRAM clocks by ce_in", "estimate", f"net of {mw(line_cost_w)} for gates, buffers",
     line_saving_w - line_cost_w],
    ["swap SL cells to L where a twin exists", "estimate", "resizes cells, not allowed", swap_w],
    ["SRAM view leakage", "estimate", "fixed by the views", 0.0],
]
table(["candidate", "basis", "cost or bar", "saves mW"], [row[:3] + [mw(row[3])] for row in candidates])
print(f"yardstick: 1% of the expected 1.4 power is {mw(yardstick_w)} mW")

allowed = [row for row in candidates if "not allowed" not in row[2]]
firm = [row for row in allowed if row[1] == "estimate" and row[3] >= yardstick_w]
loose = [row for row in allowed if row[1] == "bound" and row[3] >= yardstick_w]
if firm:
    print(f"verdict: a further ECO is justified by: {firm[0][0].strip()}, {mw(firm[0][3])} mW")
elif loose:
    print(f"verdict: none. Only register clock gating passes 1% of the expected power, and only as a bound "
          f"({mw(enabled_saving_w)} mW with the netlist's own enables, {100.0 * enabled_saving_w / expected_w:.1f}%). "
          f"It would take {len(groups)} or more gates, move {len(enabled)} clock pins off their leaves and repair "
          f"hold on the paths into them, a larger change than 1.4 itself. The line-buffer SRAMs are enabled in "
          f"{100.0 * statistics.mean(float(row[1]) for row in line_rows):.1f}% of cycles, and a threshold swap "
          f"resizes cells.")
else:
    print("verdict: none, because every candidate saves less than 1% of the expected power")
