#!/usr/bin/env python3
# =============================================================================
# strip_ports.py
# Turns named top-level outputs of a netlist into wires
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()

header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
if not header:
    sys.exit("strip_ports: no module %s in %s" % (args.top, args.netlist))

ports = [name.strip() for name in header.group(1).split(",")]
missing = [name for name in args.port if name not in ports]
if missing:
    sys.exit("strip_ports: no port %s on %s" % (", ".join(missing), args.top))

kept = [name for name in ports if name not in args.port]
body_start = header.end()
module_end = text.index("endmodule", body_start)
body = text[body_start:module_end]

# Each removed port keeps its net as a wire of the same width
for name in args.port:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name), re.M)
    body, count = declaration.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", name), body)
    if count != 1:
        sys.exit("strip_ports: %d output declarations of %s" % (count, name))

new_header = "module %s (%s);" % (args.top, ",\n    ".join(kept))
open(args.out, "w").write(text[:header.start()] + new_header + body + text[module_end:])
