#!/usr/bin/env python3
# =============================================================================
# spare_start.py
# Component list of a final DEF without its spares
# =============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SPARE     = re.compile(r"^spare_c\d+_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = []
    spares = 0
    inside = False
    ended = False
    with open(args.def_name) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            match = COMPONENT.match(line) if inside else None
            if match:
                if SPARE.match(match.group(1)):
                    spares += 1
                else:
                    cells.append(match.groups())
    if not ended or not cells:
        sys.exit(f"spare_start: no COMPONENTS section in {args.def_name}")
    if spares == 0:
        sys.exit(f"spare_start: no spare cell in {args.def_name}")

    with open(args.out, "w") as out:
        out.write(f"# Components of {args.def_name} without its {spares} spare cells,\n")
        out.write("# written by scripts/spare_start.py as the start of the spare check\n")
        out.write(f"COMPONENTS {len(cells)} ;\n")
        for name, master in cells:
            out.write(f"    - {name} {master} ;\n")
        out.write("END COMPONENTS\n")
    print(f"spare_start: {len(cells)} cells and {spares} spare cells in {args.def_name}")


if __name__ == "__main__":
    main()
