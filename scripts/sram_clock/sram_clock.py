#!/usr/bin/env python3
# =============================================================================
# sram_clock.py
# Bench runs and verdicts of the SRAM clock check
# =============================================================================

import argparse
import json
import re
import sys

PORTS = 16
PORT_LINE = re.compile(r"^INFO SRAM clock copy (\d) +(read|write) +(\d+) edges, +(\d+) cycles checked, "
                       r"+(\d+) enabled, +(\d+) shift cycles$")
WRAPPER_ERROR = re.compile(r"^ERROR cycle \d+: SRAM clock")


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",")


def list_runs(args):
    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    wanted = args.only.split() if args.only else None
    found = set()
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        test = name.split(",")[0].removeprefix("test=")
        if wanted is not None and test not in wanted:
            continue
        found.add(test)
        print(f"{test}\t{plusargs} +period_ns={period}")
    missing = sorted(set(wanted or []) - found)
    if missing:
        print(f"sram_clock: no run of {' '.join(missing)} in {args.design}", file=sys.stderr)
        return 1
    return 0


def read_log(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        print(f"sram_clock: {error}", file=sys.stderr)
        return None
    # The simulator's own lines start with '- '
    return [line for line in lines if not line.startswith("- ")]


def judge(args):
    lines = read_log(args.log)
    if lines is None:
        return 1
    ports = [PORT_LINE.match(line) for line in lines]
    ports = [match for match in ports if match]
    verdicts = [line for line in lines if line.startswith("SRAM CLOCK ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    wrapper_errors = [line for line in errors if WRAPPER_ERROR.match(line)]
    last = lines[-1] if lines else ""

    # Expected failure of a bad case
    if args.first or args.absent or args.verdict:
        problems = []
        if args.status == 0:
            problems.append("exit status 0")
        if last in ("BENCH PASS", "SRAM CLOCK PASS"):
            problems.append(f"ends in {last}")
        if args.first and not (wrapper_errors and re.search(args.first, wrapper_errors[0])):
            problems.append(f"first check error is not '{args.first}'")
        if args.absent:
            stray = [line for line in wrapper_errors if re.search(args.absent, line)]
            if stray:
                problems.append(f"error matching '{args.absent}': {stray[0]}")
        if args.verdict and not (verdicts and re.search(args.verdict, verdicts[-1])):
            problems.append(f"verdict is not '{args.verdict}'")
        if problems:
            print(f"FAIL  {args.name}: {', '.join(problems)} ({args.log})")
            return 1
        shown = [wrapper_errors[0]] if args.first else []
        shown += [verdicts[-1]] if args.verdict else []
        print(f"CAUGHT  {args.name}: {' / '.join(shown)}")
        return 0

    # Good design
    problems = []
    if args.status != 0:
        problems.append(f"exit status {args.status}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        problems.append("no BENCH PASS")
    if errors:
        problems.append(f"{len(errors)} error lines, first: {errors[0]}")
    if last != "SRAM CLOCK PASS":
        problems.append(f"last line '{last}'")
    if len(ports) != PORTS:
        problems.append(f"{len(ports)} port lines of {PORTS}")
    unchecked = [match for match in ports if int(match.group(4)) == 0]
    if unchecked:
        problems.append(f"{len(unchecked)} ports with no cycle checked")
    if problems:
        print(f"FAIL  {args.name}: {', '.join(problems)} ({args.log})")
        return 1
    edges = sum(int(match.group(3)) for match in ports)
    checked = min(int(match.group(4)) for match in ports)
    enabled = min(int(match.group(5)) for match in ports)
    shifted = min(int(match.group(6)) for match in ports)
    print(f"PASS  {args.name}: {edges} edges on 16 ports, at least {checked} cycles checked, "
          f"{enabled} enabled and {shifted} shift cycles a port")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="bench runs of a design, one a line: test, plusargs")
    runs.add_argument("--design", required=True)
    runs.add_argument("--only", help="tests whose run is wanted, separated by spaces")
    runs.set_defaults(handler=list_runs)

    verdict = commands.add_parser("judge", help="verdict of one run's log")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the run")
    verdict.add_argument("--first", help="the first check error must match this expression")
    verdict.add_argument("--absent", help="no check error may match this expression")
    verdict.add_argument("--verdict", help="the check's verdict line must match this expression")
    verdict.set_defaults(handler=judge)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
