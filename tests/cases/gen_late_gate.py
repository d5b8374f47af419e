#!/usr/bin/env python3
# =============================================================================
# gen_late_gate.py
# Final DEF with one SRAM port gate on a late net
# =============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit("gen_late_gate: " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gate", required=True, help="instance name as the DEF writes it")
    parser.add_argument("--to-net", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")

    # The gate's CLK leaves its net and joins the other one
    pin = "( %s CLK )" % args.gate
    left = joined = False
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets:
            continue
        if pin in line:
            lines[index] = line.replace(pin, "")
            left = True
        if re.match(r"^\s*-\s+%s(\s|$)" % re.escape(args.to_net), line) and not joined:
            lines[index] = line + " " + pin
            joined = True
    if not left:
        fail("no %s in the nets" % pin)
    if not joined:
        fail("no net %s" % args.to_net)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("gen_late_gate: %s CLK moved to %s in %s" % (args.gate, args.to_net, args.out))


if __name__ == "__main__":
    main()
