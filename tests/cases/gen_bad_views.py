#!/usr/bin/env python3
# =============================================================================
# gen_bad_views.py
# Timing views with one arc put back or removed
# =============================================================================

import argparse
import re
import sys

TIMING = re.compile(r"\n[ \t]*timing\(\)[ \t]*\{")


def fail(message):
    sys.exit("gen_bad_views: " + message)


def closing(text, index):
    depth = 0
    for position in range(index, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("group at offset %d is not closed" % index)


def pin_span(text, pin, path):
    start = text.find('pin("%s") {' % pin)
    if start < 0:
        fail("no pin %s in %s" % (pin, path))
    return start, closing(text, text.index("{", start))


def timing_groups(text, pin, path):
    start, end = pin_span(text, pin, path)
    groups = []
    for match in TIMING.finditer(text, start, end):
        groups.append((match.start(), closing(text, match.end() - 1) + 1))
    return groups


def pick(groups, index, pin, path):
    if index >= len(groups):
        fail("%s has %d timing groups in %s, none at %d" % (pin, len(groups), path, index))
    return groups[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["restore", "remove"])
    parser.add_argument("--view", required=True)
    parser.add_argument("--model", help="model before the arcs were dropped, for restore")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--group", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.view) as source:
        text = source.read()

    if args.edit == "restore":
        if not args.model:
            fail("restore needs --model")
        with open(args.model) as source:
            model = source.read()
        start, end = pick(timing_groups(model, args.pin, args.model), args.group, args.pin, args.model)
        _, pin_end = pin_span(text, args.pin, args.view)
        line_start = text.rindex("\n", 0, pin_end)
        text = text[:line_start] + model[start:end] + text[line_start:]
    else:
        start, end = pick(timing_groups(text, args.pin, args.view), args.group, args.pin, args.view)
        text = text[:start] + text[end:]

    with open(args.out, "w") as out:
        out.write(text)
    print("%-8s timing group %d of %s -> %s" % (args.edit, args.group, args.pin, args.out))


if __name__ == "__main__":
    main()
