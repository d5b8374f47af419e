#!/usr/bin/env python3
# =============================================================================
# gen_moved_pin.py
# Macro views with one signal pin moved
# =============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal

TRACKS = re.compile(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;$")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$")
PIN_LAYER = re.compile(r"^\s*\+ LAYER (\S+) ")
PIN_PLACE = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$")
LEF_RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\s*)$")


def fail(message):
    sys.exit("gen_moved_pin: " + message)


def move_def(source, target, pin, axis, tracks):
    steps = {}
    units = None
    delta = None
    layer = None
    moved = 0
    inside = False
    for line in source:
        match = TRACKS.match(line)
        if match:
            steps.setdefault((match.group(1), match.group(3)), set()).add(int(match.group(2)))
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))

        if line.startswith("    - %s + NET " % pin):
            inside = True
        elif inside:
            match = PIN_LAYER.match(line)
            if match:
                layer = match.group(1)
            match = PIN_PLACE.match(line)
            if match:
                found = steps.get((axis.upper(), layer), set())
                if len(found) != 1:
                    fail("%s tracks of %s have steps %s" % (axis, layer, sorted(found)))
                delta = tracks * found.pop()
                x, y = int(match.group(2)), int(match.group(3))
                if axis == "x":
                    x += delta
                else:
                    y += delta
                line = "%s%d %d%s" % (match.group(1), x, y, match.group(4))
                moved += 1
            if line.rstrip().endswith(";"):
                inside = False
        target.write(line)
    if moved != 1 or units is None:
        fail("pin %s placed %d times in the DEF" % (pin, moved))
    return layer, delta, units


def move_lef(source, target, pin, axis, delta):
    shift = Decimal(delta)
    moved = 0
    inside = False
    for line in source:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside:
            match = LEF_RECT.match(line)
            if match:
                values = [Decimal(value) for value in match.group(2, 3, 4, 5)]
                for index in ((0, 2) if axis == "x" else (1, 3)):
                    values[index] += shift
                line = match.group(1) + " ".join(str(value) for value in values) + match.group(6)
                moved += 1
        target.write(line)
    if moved == 0:
        fail("pin %s has no RECT in the LEF" % pin)
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--along", choices=["x", "y"], required=True, help="axis of the pin's edge")
    parser.add_argument("--tracks", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder of the two copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    def_out = os.path.join(args.out, os.path.basename(args.def_path))
    lef_out = os.path.join(args.out, os.path.basename(args.lef))
    with open(args.def_path) as source, open(def_out, "w") as target:
        layer, delta, units = move_def(source, target, args.pin, args.along, args.tracks)

    # The LEF is in microns, the DEF in its own units
    with open(args.lef) as source, open(lef_out, "w") as target:
        rects = move_lef(source, target, args.pin, args.along, Decimal(delta) / units)
    print("moved %s by %d %s tracks (%d in %s) -> %s, %d LEF rects -> %s"
          % (args.pin, args.tracks, layer, delta, args.along, def_out, rects, lef_out))


if __name__ == "__main__":
    main()
