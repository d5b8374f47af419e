#!/usr/bin/env python3
# =============================================================================
# eco_design.py
# Design description of a patched source copy
# =============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, help="functional core_clk period of a speed grade")
    parser.add_argument("--sdc", help="functional SDC of a speed grade")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every bench run")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sources and the bench come from the copy, the rest from the project
    def moved(path):
        target = os.path.join(args.prefix, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is missing")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    # A speed grade runs the bench at its own period
    if args.period_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            sys.exit("eco_design: no core_clk entry to set the period of")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
    if args.sdc is not None:
        design["flow"]["sdc"] = [args.sdc]
    if args.plusarg:
        bench["plusargs"] = [" ".join([run] + args.plusarg) for run in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
