#!/usr/bin/env python3
# =============================================================================
# gen_moved_strap.py
# Final DEF with one M9 supply strap moved
# =============================================================================

import argparse
import re
import sys

STRIPE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \).*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_name", required=True)
    parser.add_argument("--x", type=int, required=True, help="x of the strap to move, in database units")
    parser.add_argument("--by", type=int, required=True, help="shift in x, in database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moved = 0
    with open(args.def_name) as source, open(args.out, "w") as target:
        for line in source:
            match = STRIPE.match(line)
            if match and int(match.group(2)) == args.x and int(match.group(4)) == args.x:
                x = args.x + args.by
                line = "%s%d%s%d%s\n" % (match.group(1), x, match.group(3), x, match.group(5))
                moved += 1
            target.write(line)
    if moved != 1:
        sys.exit(f"gen_moved_strap: {moved} M9 straps at x {args.x}, one expected")
    print(f"gen_moved_strap: M9 strap at x {args.x} moved by {args.by}")


if __name__ == "__main__":
    main()
