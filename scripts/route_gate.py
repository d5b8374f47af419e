#!/usr/bin/env python3
# =============================================================================
# route_gate.py
# Router violations and final slack of the routed layout
# =============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--route", required=True, help="route summary of the last routing stage")
parser.add_argument("--timing", nargs="+", required=True, help="final timing summaries, one a mode")
parser.add_argument("--pending", required=True)
args = parser.parse_args()

# Keys of the open items, such as mim_top:slack or mim_top:slack:func
pending = set()
if os.path.exists(args.pending):
    for line in open(args.pending):
        line = line.strip()
        if line and not line.startswith("#"):
            pending.add(line.split()[0])


def listed(check, item):
    keys = {"%s:%s" % (args.top, check), "%s:%s:%s" % (args.top, check, item), "%s:%s:*" % (args.top, check)}
    return bool(keys & pending)


failures = 0


def result(ok, check, item, detail):
    global failures
    if ok:
        verdict = "PASS"
    elif listed(check, item):
        verdict = "OPEN"
    else:
        verdict = "FAIL"
        failures += 1
    print("%-5s %-8s %-24s %s" % (verdict, check, item, detail))


# Routing
fields = {}
for line in open(args.route):
    match = re.match(r"^(router violations|wiring faults)\s+(.*)$", line.strip())
    if match:
        fields[match.group(1)] = match.group(2).strip()
for name in ("router violations", "wiring faults"):
    value = fields.get(name)
    if value is None or not value.isdigit():
        result(False, "routing", name.replace(" ", "_"), "not read: %r" % value)
    else:
        result(int(value) == 0, "routing", name.replace(" ", "_"), value)

# Slack, one summary a mode: corner, setup WNS, setup TNS, hold WNS, hold TNS
for path in args.timing:
    mode = os.path.basename(path).split("_")[1]
    rows = 0
    for line in open(path):
        parts = line.split()
        if not parts or parts[0] == "corner":
            continue
        if len(parts) != 5:
            result(False, "slack", mode, "unparsed line: %s" % line.strip())
            continue
        try:
            setup, hold = float(parts[1]), float(parts[3])
        except ValueError:
            result(False, "slack", mode, "unparsed line: %s" % line.strip())
            continue
        rows += 1
        result(setup >= 0.0, "slack", mode, "%s setup WNS %.1f ps" % (parts[0], setup))
        result(hold >= 0.0, "slack", mode, "%s hold WNS %.1f ps" % (parts[0], hold))
    if rows < 2:
        result(False, "slack", mode, "%d corners in %s, two expected" % (rows, path))

print("route gate: %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
