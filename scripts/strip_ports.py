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
parser.add_argument("--rename", help="lines of INSTANCE RTL_REGISTER")
parser.add_argument("--synth", help="synthesized netlist that names each RTL register")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()

# A spare register that a metal change put to use keeps its spare's name in
# the layout. For the proof's copy it takes the name that synthesis gives
# the RTL register it holds, so that the two pair by name. Each name must
# match exactly one instance on both sides.
if args.rename:
    if not args.synth:
        sys.exit("strip_ports: --rename needs --synth")
    synth = open(args.synth).read()
    for line in open(args.rename):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            sys.exit("strip_ports: unparsed rename line: %s" % line.strip())
        instance, register = fields
        found = set(re.findall(r"\\(%s(?:\$\S*)?)\s+\(" % re.escape(register), synth))
        if len(found) != 1:
            sys.exit("strip_ports: %d registers named %s in %s" % (len(found), register, args.synth))
        name = found.pop()
        pattern = re.compile(r"(^\s*\S+\s+)%s(\s+\()" % re.escape(instance), re.M)
        text, count = pattern.subn(lambda match: "%s\\%s %s" % (match.group(1), name, match.group(2)), text)
        if count != 1:
            sys.exit("strip_ports: %d instances named %s in %s" % (count, instance, args.netlist))
        print("strip_ports: %s named %s for the proof" % (instance, name))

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
