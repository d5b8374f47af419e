#!/usr/bin/env python3
# =============================================================================
# cell_models.py
# LVT and SLVT cell models renamed from the RVT ones
# =============================================================================

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^`ifdef\s+\w+\s*\n`else\s*\n`define\s+\w+\s*\nprimitive\s+(\w+).*?^`endif\b",
                       re.MULTILINE | re.DOTALL)
LOCAL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the RVT models")
    parser.add_argument("--local", nargs="*", default=[], help="models that take precedence")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells of the netlist
    netlist = pathlib.Path(args.netlist).read_text()
    wanted = sorted(set(CELL.findall(netlist)))

    local = set()
    for path in args.local:
        local.update(LOCAL_MODULE.findall(pathlib.Path(path).read_text()))

    # RVT bodies and primitives
    bodies = {}
    primitives = {}
    kit_files = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    kit_files.append(pathlib.Path(args.kit) / "empty.v")
    for path in kit_files:
        text = path.read_text()
        for match in MODULE.finditer(text):
            bodies.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    # Renamed copies
    missing = []
    out = ["`timescale 1ns/10ps", ""]
    out.extend(primitives[name] + "\n" for name in sorted(primitives))
    for base, flavour in wanted:
        name = f"{base}_ASAP7_75t_{flavour}"
        if name in local:
            continue
        if base not in bodies:
            missing.append(name)
            continue
        body = re.sub(r"^module\s+\w+_ASAP7_75t_R\b", f"module {name}", bodies[base], count=1)
        out.append("`celldefine\n" + body + "\n`endcelldefine\n")

    if missing:
        sys.exit("cell_models: no RVT model for " + ", ".join(missing))

    pathlib.Path(args.out).write_text("\n".join(out))
    print(f"cell_models: {len(wanted)} cells, {len(primitives)} primitives -> {args.out}")


if __name__ == "__main__":
    main()
