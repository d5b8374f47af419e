#!/usr/bin/env python3
# =============================================================================
# chains.py
# Scan chain table for the shift testbench
# =============================================================================

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)
HEADER = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")

# Scan flops with only a QN output invert, and so do inverters on the way out
INVERTING = re.compile(r"^(SDFH|INV|CKINV)")
BUFFERING = re.compile(r"^(SDFL?Q|BUF|HB)")


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            index, clock, length, scan_in, scan_out = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "scan_in": scan_in, "scan_out": scan_out, "flops": []})
        elif chains:
            chains[-1]["flops"].append(line)
        else:
            sys.exit(f"chains: flop before the first chain line: {line}")
    return chains


def parity(masters, names):
    inverting = 0
    for name in names:
        master = masters.get(name)
        if master is None:
            sys.exit(f"chains: {name} is not in the netlist")
        if INVERTING.match(master):
            inverting += 1
        elif not BUFFERING.match(master):
            sys.exit(f"chains: {name} ({master}) is neither a buffer nor an inverter")
    return inverting % 2


CELL = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\?[^()\s]*(?:\s*\[\d+\])?)\s*\)")


def output_path(text, masters, port, last):
    """Cells from the last flop of a chain to its scan output port, found by
    following the port net back through buffers and inverters."""
    driver = {}
    inputs = {}
    for master, name, body in CELL.findall(text):
        name = name.lstrip("\\")
        if not (INVERTING.match(master) or BUFFERING.match(master)):
            continue
        pins = dict(PIN.findall(body))
        for output in ("Y", "QN", "Q"):
            if output in pins:
                driver[pins[output].replace(" ", "").lstrip("\\")] = name
        if "A" in pins:
            inputs[name] = pins["A"].replace(" ", "").lstrip("\\")
    path = []
    net = port
    while True:
        name = driver.get(net)
        if name is None:
            sys.exit(f"chains: nothing drives {net} on the way back from {port}")
        if name == last:
            return path
        if name not in inputs or len(path) > 16:
            sys.exit(f"chains: {name} on the way back from {port} is not a buffer or inverter")
        path.append(name)
        net = inputs[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    text = pathlib.Path(args.netlist).read_text()
    masters = {name: master for master, name in INSTANCE.findall(text)}

    # Chain checks
    indexes = [chain["index"] for chain in chains]
    if indexes != list(range(len(chains))):
        sys.exit(f"chains: indexes {indexes} are not 0 to {len(chains) - 1} in order")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chains: chain {chain['index']} lists {len(chain['flops'])} flops, "
                     f"not {chain['length']}")
        if chain["clock"] not in ("core_clk", "pclk"):
            sys.exit(f"chains: chain {chain['index']} on unknown clock {chain['clock']}")
        port = f"scan_out[{chain['index']}]"
        outputs = output_path(text, masters, port, chain["flops"][-1])
        chain["invert"] = parity(masters, chain["flops"] + outputs)

    # Testbench table
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    on_pclk = ", ".join("1" if chain["clock"] == "pclk" else "0" for chain in chains)
    longest = max(chain["length"] for chain in chains)
    lines = [
        "// " + "=" * 76,
        "// chains.svh",
        "// Scan chain table, written by scripts/scan_shift/chains.py",
        "// " + "=" * 76,
        "",
        f"localparam int CHAINS  = {count};",
        f"localparam int LONGEST = {longest};",
        "",
        f"localparam int LENGTH  [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERT  [CHAINS] = '{{{inverts}}};",
        f"localparam bit ON_PCLK [CHAINS] = '{{{on_pclk}}};",
        "",
    ]
    pathlib.Path(args.out).write_text("\n".join(lines))

    for chain in chains:
        print(f"chain {chain['index']:2d}  {chain['clock']:8s}  {chain['length']:4d} flops  "
              f"{'inverting' if chain['invert'] else 'non-inverting'}")


if __name__ == "__main__":
    main()
