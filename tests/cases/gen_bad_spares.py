#!/usr/bin/env python3
# =============================================================================
# gen_bad_spares.py
# Final DEFs with spares used, rightly or wrongly
# =============================================================================

import argparse
import os
import re
import sys

TUPLE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# The ID change of revision 1.3 and the cluster it takes on the 1.2 layout
ID_REGISTER       = r"u_regs.reg_rdata\[1\]$_SDFF_PP0_"
ID_READ_NET       = "eco1_id_read"
CLUSTER           = "spare_c075"
OTHER_CLUSTER     = "spare_c076"
REGISTER_CENTROID = (29.97, 151.98)

CASES = [
    "used", "stale-list", "length-line", "clock-only", "design-input",
    "open-input", "foreign-tie", "capacity", "reach", "tied-clock", "odd-link",
    "inverted-enable", "stray-line", "high-tie",
]


def fail(message):
    sys.exit("gen_bad_spares: " + message)


class Layout:
    """The DEF as lines, with the connections of every net."""

    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.new_nets = []
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
                self.nets_header = index
            elif line.startswith("END "):
                if section == "nets":
                    self.nets_end = index
                section = None
            elif section == "components":
                match = PLACED.match(line)
                if match:
                    name, master, x, y = match.groups()
                    self.components[name] = (master, int(x), int(y))
            elif section == "nets" and line.startswith("    - "):
                start = index
                while not self.lines[index].rstrip().endswith(";"):
                    index += 1
                self.read_net(start, index)
            index += 1
        if not self.components or not self.nets:
            fail("no components or nets read from " + path)

    def read_net(self, start, end):
        text = "\n".join(self.lines[start:end + 1])
        name = text.split()[1]
        head = re.split(r"\s\+\s|;\s*$", text[text.index(name) + len(name):], maxsplit=1)[0]
        pins = TUPLE.findall(head)
        self.nets[name] = {"start": start, "end": end, "pins": pins, "changed": False}
        for pin in pins:
            self.pin_net[pin] = name

    def net_of(self, inst, pin):
        if (inst, pin) not in self.pin_net:
            fail("%s/%s is on no net" % (inst, pin))
        return self.pin_net[(inst, pin)]

    def disconnect(self, inst, pin):
        name = self.pin_net.pop((inst, pin), None)
        if name is not None:
            net = self.nets[name]
            net["pins"].remove((inst, pin))
            net["changed"] = True

    def connect(self, inst, pin, name):
        self.disconnect(inst, pin)
        if name not in self.nets:
            self.nets[name] = {"start": None, "pins": [], "changed": True}
            self.new_nets.append(name)
        self.nets[name]["pins"].append((inst, pin))
        self.nets[name]["changed"] = True
        self.pin_net[(inst, pin)] = name

    def driver(self, name, outputs=("Y", "QN", "H", "L", "GCLK")):
        for inst, pin in self.nets[name]["pins"]:
            if pin in outputs and inst != "PIN":
                return inst, pin
        return None

    def write(self, path):
        replaced = {}
        for name, net in self.nets.items():
            if net["changed"] and net["start"] is not None:
                text = "\n".join(self.lines[net["start"]:net["end"] + 1])
                rest = re.search(r"\s\+\s|;\s*$", text[text.index(name) + len(name):])
                tail = text[text.index(name) + len(name) + rest.start():]
                if not tail[0].isspace():
                    tail = " " + tail
                replaced[net["start"]] = (net["end"], self.net_text(name, net["pins"]) + tail)
        out_lines = []
        index = 0
        while index < len(self.lines):
            if index in replaced:
                end, text = replaced[index]
                out_lines.append(text)
                index = end + 1
                continue
            line = self.lines[index]
            if index == self.nets_header:
                line = "NETS %d ;" % (len(self.nets))
            elif index == self.nets_end:
                for name in self.new_nets:
                    out_lines.append(self.net_text(name, self.nets[name]["pins"]) + " + USE SIGNAL ;")
            out_lines.append(line)
            index += 1
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write("\n".join(out_lines))

    @staticmethod
    def net_text(name, pins):
        return "    - %s %s" % (name, " ".join("( %s %s )" % pin for pin in pins))


class Chains:
    """The scan chain list: header fields and flops of every chain."""

    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")

    def find(self, flop):
        header = None
        for index, line in enumerate(self.lines):
            if line.startswith("chain "):
                header = index
            elif line == flop:
                return header, index
        fail("%s is in no chain" % flop)

    def insert_after(self, flop, new_flop, count_it=True):
        header, index = self.find(flop)
        self.lines.insert(index + 1, new_flop)
        if count_it:
            fields = self.lines[header].split()
            fields[3] = str(int(fields[3]) + 1)
            self.lines[header] = " ".join(fields)

    def clock_of(self, flop):
        header, _ = self.find(flop)
        return self.lines[header].split()[2]

    def order(self):
        following = {}
        previous = None
        for line in self.lines:
            if line.startswith("chain ") or not line or line.startswith("#"):
                previous = None
                continue
            if previous is not None:
                following[previous] = line
            previous = line
        return following

    def write(self, path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write("\n".join(self.lines))


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def buffered_from(layout, name, port, depth=64):
    """True when the net is reached from the port's net through buffers only."""
    for _ in range(depth):
        if name == port:
            return True
        driver = layout.driver(name, outputs=("Y",))
        if driver is None or not re.match(r"(BUF|HB)", layout.components[driver[0]][0]):
            return False
        name = layout.net_of(driver[0], "A")
    return False


def chain_flop_near(layout, chains, spare):
    """Chain flop of core_clk nearest the spare whose QN net directly feeds
    the next flop's SI, with SE on the scan_en buffers and CLK on a clock
    buffer."""
    _, sx, sy = layout.components[spare]
    following = chains.order()
    best = None
    for listed, after in following.items():
        flop = escape(listed)
        if flop not in layout.components:
            continue
        _, x, y = layout.components[flop]
        distance = abs(x - sx) + abs(y - sy)
        if best is not None and distance >= best[0]:
            continue
        if chains.clock_of(listed) != "core_clk":
            continue
        quiet = layout.net_of(flop, "QN")
        if (escape(after), "SI") not in layout.nets[quiet]["pins"]:
            continue
        clock = layout.driver(layout.net_of(flop, "CLK"), outputs=("Y",))
        if clock is None or not re.match(r"(BUF|HB)", layout.components[clock[0]][0]):
            continue
        if not buffered_from(layout, layout.net_of(flop, "SE"), "scan_en"):
            continue
        best = (distance, flop, escape(after))
    if best is None:
        fail("no chain flop to stitch %s behind" % spare)
    return best[1], best[2]


def stitch(layout, chains, spare, count_it=True, clock=True, link_inverter=None, enable_inverters=None):
    flop, after = chain_flop_near(layout, chains, spare)
    link = spare + "_scan"
    layout.connect(spare, "SI", layout.net_of(flop, "QN"))
    layout.connect(spare, "QN", link)
    if link_inverter:
        layout.connect(link_inverter, "A", link)
        layout.connect(link_inverter, "Y", link_inverter + "_y")
        layout.connect(after, "SI", link_inverter + "_y")
    else:
        layout.connect(after, "SI", link)
    if enable_inverters:
        first, second = enable_inverters
        layout.connect(first, "A", layout.net_of(flop, "SE"))
        layout.connect(first, "Y", first + "_y")
        layout.connect(second, "A", first + "_y")
        layout.connect(second, "Y", second + "_y")
        layout.connect(spare, "SE", second + "_y")
    else:
        layout.connect(spare, "SE", layout.net_of(flop, "SE"))
    if clock:
        layout.connect(spare, "CLK", layout.net_of(flop, "CLK"))
    chains.insert_after(unescape(flop), unescape(spare), count_it)
    return "%s stitched behind %s" % (spare, unescape(flop))


def id_change(layout, leave_open=False):
    """Bit 1 of the ID read: NOR2 and an inverter of the cluster on its D pin."""
    state = layout.net_of(ID_REGISTER, "D")
    layout.connect(CLUSTER + "_nor", "A", state)
    if leave_open:
        layout.disconnect(CLUSTER + "_nor", "B")
    else:
        layout.connect(CLUSTER + "_nor", "B", ID_READ_NET)
    layout.connect(CLUSTER + "_nor", "Y", CLUSTER + "_nor_y")
    layout.connect(CLUSTER + "_inv0", "A", CLUSTER + "_nor_y")
    layout.connect(CLUSTER + "_inv0", "Y", CLUSTER + "_inv0_y")
    layout.connect(ID_REGISTER, "D", CLUSTER + "_inv0_y")
    return "%s_nor and %s_inv0 on the D pin of %s%s" % (
        CLUSTER, CLUSTER, unescape(ID_REGISTER), ", nor/B open" if leave_open else "")


# Pairs whose output drives the other's inputs, so that both are used and
# every rule of a used spare holds
PAIRS = [
    ("inv0", ["A"], "Y", "inv1", ["A"], "Y"),
    ("nand", ["A", "B"], "Y", "nor", ["A", "B"], "Y"),
    ("sel0", ["A1", "A2", "B1", "B2"], "Y", "sel1", ["A1", "A2", "B1", "B2"], "Y"),
    ("xor", ["A", "B"], "Y", "buf", ["A"], "Y"),
    ("reg0", ["D"], "QN", "reg1", ["D"], "QN"),
]


def cross_couple(layout, cluster, roles):
    used = 0
    for first, first_in, first_out, second, second_in, second_out in PAIRS:
        if first not in roles:
            continue
        one = "%s_%s_y" % (cluster, first)
        two = "%s_%s_y" % (cluster, second)
        layout.connect("%s_%s" % (cluster, first), first_out, one)
        layout.connect("%s_%s" % (cluster, second), second_out, two)
        for pin in second_in:
            layout.connect("%s_%s" % (cluster, second), pin, one)
        for pin in first_in:
            layout.connect("%s_%s" % (cluster, first), pin, two)
        used += 2
    return used


def clusters_near(layout, point, radius):
    unit = 1000.0
    places = {}
    for name, (_, x, y) in layout.components.items():
        match = re.match(r"(spare_c\d+)_", name)
        if match:
            places.setdefault(match.group(1), []).append((x / unit, y / unit))
    near = []
    for cluster, spots in sorted(places.items()):
        cx = sum(x for x, _ in spots) / len(spots)
        cy = sum(y for _, y in spots) / len(spots)
        if abs(cx - point[0]) + abs(cy - point[1]) <= radius:
            near.append(cluster)
    return near


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", required=True, help="folder that takes final/ and scan/")
    parser.add_argument("--clusters", default="spare_c114,spare_c115", help="clusters used up by the reach case")
    args = parser.parse_args()

    layout = Layout(args.def_path)
    chains = Chains(args.chains)
    spare = CLUSTER + "_reg0"
    notes = []

    if args.case == "used":
        notes += [id_change(layout), stitch(layout, chains, spare)]
    elif args.case == "stale-list":
        notes.append(stitch(layout, chains, spare))
        chains = Chains(args.chains)
        notes.append("chain list of 1.2 kept")
    elif args.case == "length-line":
        notes.append(stitch(layout, chains, spare, count_it=False))
        notes.append("length line not raised")
    elif args.case == "clock-only":
        flop, _ = chain_flop_near(layout, chains, spare)
        layout.connect(spare, "CLK", layout.net_of(flop, "CLK"))
        notes.append("%s/CLK on %s, outside the chains" % (spare, layout.net_of(flop, "CLK")))
    elif args.case == "design-input":
        layout.connect(OTHER_CLUSTER + "_xor", "A", ID_READ_NET)
        notes.append("%s_xor/A on %s, output open" % (OTHER_CLUSTER, ID_READ_NET))
    elif args.case == "open-input":
        notes.append(id_change(layout, leave_open=True))
    elif args.case == "foreign-tie":
        layout.connect(OTHER_CLUSTER + "_nand", "A", CLUSTER + "_one")
        notes.append("%s_nand/A on %s_one" % (OTHER_CLUSTER, CLUSTER))
    elif args.case == "capacity":
        near = clusters_near(layout, REGISTER_CENTROID, 60.0)
        used = sum(cross_couple(layout, cluster, ["inv0"]) for cluster in near)
        notes.append("%d inverters of %d clusters cross-coupled" % (used, len(near)))
    elif args.case == "reach":
        used = 0
        for cluster in args.clusters.split(","):
            used += cross_couple(layout, cluster, [pair[0] for pair in PAIRS])
        notes.append("%d spares of %s cross-coupled" % (used, args.clusters))

    elif args.case == "tied-clock":
        notes.append(stitch(layout, chains, spare, clock=False))
        notes.append("CLK left on the tie")
    elif args.case == "odd-link":
        notes.append(stitch(layout, chains, spare, link_inverter=CLUSTER + "_inv1"))
        notes.append("QN through one inverter")
    elif args.case == "inverted-enable":
        notes.append(stitch(layout, chains, spare, enable_inverters=(CLUSTER + "_inv0", CLUSTER + "_inv1")))
        notes.append("SE through an inverter pair")
    elif args.case == "stray-line":
        notes.append(stitch(layout, chains, spare))
        header, _ = chains.find(unescape(spare))
        chains.lines.insert(header, "chain %s" % chains.lines[header].split()[1])
        notes.append("a chain line without its fields")
    elif args.case == "high-tie":
        layout.connect(CLUSTER + "_reg1", "SE", CLUSTER + "_one")
        notes.append("%s_reg1/SE on %s_one" % (CLUSTER, CLUSTER))

    layout.write(os.path.join(args.block, "final", "mim_top.def"))
    chains.write(os.path.join(args.block, "scan", "chains.txt"))
    print("%-12s %s -> %s" % (args.case, "; ".join(notes), args.block))


if __name__ == "__main__":
    main()
