#!/usr/bin/env python3
# =============================================================================
# check_dropin.py
# Drop-in comparison of a macro's abstract and DEF
# =============================================================================

import argparse
import os
import re
import sys
import time
from collections import Counter
from decimal import Decimal, InvalidOperation

STRAP_LAYER = "M9"
STRAP_VIA_LAYERS = ("M8", "M9")
OBS_LAYER = "M7"
OTHER_OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]
SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_NETS = ("VDD", "VSS")
EDGES = ("W", "E", "S", "N")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# The technology's own vias are not in the DEF, and the ASAP7 technology
# LEF names them by their metals (VIA89 joins M8 and M9)
TECH_VIA = re.compile(r"^VIA(\d)(\d)$")

# Skipped DEF sections and the line that closes each
SKIPPED = {
    "PROPERTYDEFINITIONS": "END PROPERTYDEFINITIONS",
    "NONDEFAULTRULES": "END NONDEFAULTRULES",
    "REGIONS": "END REGIONS",
    "COMPONENTS": "END COMPONENTS",
    "BLOCKAGES": "END BLOCKAGES",
    "NETS": "END NETS",
    "GROUPS": "END GROUPS",
    "PINPROPERTIES": "END PINPROPERTIES",
    "SCANCHAINS": "END SCANCHAINS",
    "FILLS": "END FILLS",
    "SLOTS": "END SLOTS",
    "STYLES": "END STYLES",
}
DEF_HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT")


class CannotRun(Exception):
    pass


def cannot(path, line, message):
    where = "%s:%d" % (path, line) if line else path
    raise CannotRun("%s: %s" % (where, message))


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

# Pin orientations as the layout database applies them
TRANSFORM = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def number(value):
    if value == int(value):
        return str(int(value))
    return str(float(value))


def rect(layer, x1, y1, x2, y2):
    return ("RECT", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shape_text(shape):
    if shape[0] == "RECT":
        return "%s ( %s %s ) ( %s %s )" % ((shape[1],) + tuple(number(v) for v in shape[2:]))
    return "%s POLYGON %s" % (shape[1], " ".join("( %s %s )" % (number(x), number(y)) for x, y in shape[2]))


def bounds(shapes):
    xs, ys = [], []
    for shape in shapes:
        if shape[0] == "RECT":
            xs += [shape[2], shape[4]]
            ys += [shape[3], shape[5]]
        else:
            xs += [x for x, _ in shape[2]]
            ys += [y for _, y in shape[2]]
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(box, die):
    if box is None:
        return "none"
    touched = [edge for edge, hit in zip(EDGES, (box[0] == die[0], box[2] == die[2],
                                                box[1] == die[1], box[3] == die[3])) if hit]
    if not touched:
        return "inside"
    return "+".join(touched)


def along(edge, box):
    if edge in ("W", "E"):
        return box[1] + box[3]
    return box[0] + box[2]


def segment_rect(layer, width, start, end, path, line):
    half = width / 2 if width % 2 else width // 2
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    ext1, ext2 = ext1 or 0, ext2 or 0
    if x1 == x2:
        low, high = (y1 - ext1, y2 + ext2) if y1 <= y2 else (y2 - ext2, y1 + ext1)
        return rect(layer, x1 - half, low, x1 + half, high)
    if y1 == y2:
        low, high = (x1 - ext1, x2 + ext2) if x1 <= x2 else (x2 - ext2, x1 + ext1)
        return rect(layer, low, y1 - half, high, y1 + half)
    cannot(path, line, "diagonal %s wire from (%d %d) to (%d %d)" % (layer, x1, y1, x2, y2))


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

LEF_TOP = re.compile(r"^(VERSION \S+|BUSBITCHARS \"..\"|DIVIDERCHAR \".\"|NAMESCASESENSITIVE \S+|"
                     r"MANUFACTURINGGRID \S+|CLEARANCEMEASURE \S+|USEMINSPACING .*) ;$")
LEF_UNIT = re.compile(r"^(TIME|CAPACITANCE|RESISTANCE|POWER|CURRENT|VOLTAGE|FREQUENCY) \S+ \S+ ;$")
LEF_MACRO_ITEM = re.compile(r"^(CLASS|FOREIGN|SYMMETRY|SITE|PROPERTY|EEQ|LEQ|SOURCE|FIXEDMASK)\b.*;$")
LEF_PIN_ITEM = re.compile(r"^(ANTENNA\w+|TAPERRULE|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|"
                          r"MUSTJOIN|PROPERTY)\b.*;$")
LEF_LAYER = re.compile(r"^LAYER (\S+)((?: (?:SPACING|DESIGNRULEWIDTH) \S+)?(?: EXCEPTPGNET)?) ;$")
LEF_RECT = re.compile(r"^RECT (?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;$")
LEF_POLYGON = re.compile(r"^POLYGON (?:MASK \d+ )?((?:\S+ \S+ ?)+);$")


class Lef:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.macro = None
        self.macro_class = None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.pin_order = []
        self.obs = {}
        self.obs_rules = {}
        self.read()

    def fail(self, line, message):
        cannot(self.path, line, message)

    def coordinate(self, text, line):
        if self.units is None:
            self.fail(line, "coordinates before DATABASE MICRONS")
        try:
            value = Decimal(text) * self.units
        except InvalidOperation:
            self.fail(line, "not a number: %r" % text)
        if value != value.to_integral_value():
            self.fail(line, "%s is off the %d-per-micron grid" % (text, self.units))
        return int(value)

    def geometry(self, text, line, layer, shapes):
        match = LEF_RECT.match(text)
        if match:
            if layer is None:
                self.fail(line, "RECT before LAYER")
            values = [self.coordinate(value, line) for value in match.groups()]
            shapes.append(rect(layer, *values))
            return True
        match = LEF_POLYGON.match(text)
        if match:
            if layer is None:
                self.fail(line, "POLYGON before LAYER")
            values = [self.coordinate(value, line) for value in match.group(1).split()]
            if len(values) % 2:
                self.fail(line, "odd number of polygon coordinates")
            shapes.append(("POLYGON", layer, tuple(zip(values[0::2], values[1::2]))))
            return True
        return False

    def read(self):
        if not os.path.isfile(self.path):
            self.fail(0, "no such file")
        with open(self.path, errors="replace") as stream:
            lines = [(number, " ".join(text.split())) for number, text in enumerate(stream, 1)]
        state = "top"
        pin = None
        layer = None
        ended = False
        for line, text in lines:
            if not text or text.startswith("#"):
                continue
            if ended:
                self.fail(line, "text after END LIBRARY")

            if state == "top":
                if LEF_TOP.match(text):
                    continue
                if text == "UNITS":
                    state = "units"
                elif text == "PROPERTYDEFINITIONS":
                    state = "properties"
                elif text.startswith("MACRO "):
                    if self.macro is not None:
                        self.fail(line, "a second macro, %s" % text.split()[1])
                    self.macro = text.split()[1]
                    state = "macro"
                elif text == "END LIBRARY":
                    ended = True
                else:
                    self.fail(line, "unparsed line: %s" % text)

            elif state == "units":
                match = re.match(r"^DATABASE MICRONS (\d+) ;$", text)
                if match:
                    self.units = int(match.group(1))
                elif text == "END UNITS":
                    state = "top"
                elif not LEF_UNIT.match(text):
                    self.fail(line, "unparsed line: %s" % text)

            elif state == "properties":
                if text == "END PROPERTYDEFINITIONS":
                    state = "top"

            elif state == "macro":
                match = re.match(r"^SIZE (\S+) BY (\S+) ;$", text)
                if match:
                    self.size = tuple(self.coordinate(value, line) for value in match.groups())
                    continue
                match = re.match(r"^ORIGIN (\S+) (\S+) ;$", text)
                if match:
                    self.origin = tuple(self.coordinate(value, line) for value in match.groups())
                    continue
                if text.startswith("CLASS "):
                    self.macro_class = text[6:-2]
                    continue
                if LEF_MACRO_ITEM.match(text):
                    continue
                if text.startswith("PIN "):
                    name = text.split()[1]
                    if name in self.pins:
                        self.fail(line, "pin %s given twice" % name)
                    pin = {"direction": "none", "use": "SIGNAL", "shapes": [], "line": line}
                    self.pins[name] = pin
                    self.pin_order.append(name)
                    state = "pin"
                elif text == "OBS":
                    layer = None
                    state = "obs"
                elif text == "END %s" % self.macro:
                    state = "top"
                else:
                    self.fail(line, "unparsed line: %s" % text)

            elif state == "pin":
                name = self.pin_order[-1]
                match = re.match(r"^(DIRECTION|USE|SHAPE) (\S+)(?: \S+)? ;$", text)
                if match:
                    if match.group(1) != "SHAPE":
                        pin[match.group(1).lower()] = match.group(2)
                elif text == "PORT":
                    layer = None
                    state = "port"
                elif text == "END %s" % name:
                    state = "macro"
                elif not LEF_PIN_ITEM.match(text):
                    self.fail(line, "unparsed line in pin %s: %s" % (name, text))

            elif state == "port":
                match = LEF_LAYER.match(text)
                if match:
                    layer = match.group(1)
                elif text == "END":
                    state = "pin"
                elif not (re.match(r"^CLASS \S+ ;$", text) or self.geometry(text, line, layer, pin["shapes"])):
                    self.fail(line, "unparsed line in a port of %s: %s" % (self.pin_order[-1], text))

            elif state == "obs":
                match = LEF_LAYER.match(text)
                if match:
                    layer = match.group(1)
                    self.obs.setdefault(layer, [])
                    rule = match.group(2).strip()
                    if rule:
                        parts = rule.split()
                        if len(parts) > 1 and parts[0] in ("SPACING", "DESIGNRULEWIDTH"):
                            parts[1] = str(self.coordinate(parts[1], line))
                        self.obs_rules.setdefault(layer, set()).add(" ".join(parts))
                elif text == "END":
                    state = "macro"
                elif not self.geometry(text, line, layer, self.obs.setdefault(layer, [])):
                    self.fail(line, "unparsed line in OBS: %s" % text)

        if not ended:
            self.fail(0, "no END LIBRARY, the file is cut short")
        if self.macro is None:
            self.fail(0, "no MACRO")
        if state != "top":
            self.fail(0, "macro %s is not closed" % self.macro)
        if self.size is None:
            self.fail(0, "macro %s has no SIZE" % self.macro)
        if not self.pins:
            self.fail(0, "macro %s has no pins" % self.macro)

    def outline(self):
        x, y = -self.origin[0], -self.origin[1]
        return x, y, x + self.size[0], y + self.size[1]


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.diearea = None
        self.pins = {}
        self.pin_order = []
        self.vias = {}
        self.straps = {}
        self.strap_vias = {}
        self.stream = None
        self.line = 0
        self.words = []
        self.position = 0
        self.read()

    def fail(self, message, line=None):
        cannot(self.path, self.line if line is None else line, message)

    # Tokens
    def load(self):
        for text in self.stream:
            self.line += 1
            words = text.split()
            if words and not words[0].startswith("#"):
                self.words = words
                self.position = 0
                return
        self.fail("the file ends before END DESIGN")

    def peek(self):
        if self.position >= len(self.words):
            self.load()
        return self.words[self.position]

    def next(self):
        if self.position >= len(self.words):
            self.load()
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, word):
        found = self.next()
        if found != word:
            self.fail("expected %r, read %r" % (word, found))

    def integer(self, word=None):
        word = self.next() if word is None else word
        try:
            return int(word)
        except ValueError:
            self.fail("expected an integer, read %r" % word)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def point(self):
        self.expect("(")
        x, y = self.next(), self.next()
        extension = None
        if self.peek() != ")":
            extension = self.integer()
        self.expect(")")
        return x, y, extension

    def fixed_point(self):
        x, y, extension = self.point()
        if extension is not None:
            self.fail("extension in a fixed point")
        return self.integer(x), self.integer(y)

    def skip_values(self):
        while self.peek() not in ("+", ";"):
            self.next()

    # Sections
    def read(self):
        if not os.path.isfile(self.path):
            self.fail("no such file", 0)
        seen = set()
        with open(self.path, errors="replace") as self.stream:
            while True:
                if self.peek() == "END":
                    self.next()
                    self.expect("DESIGN")
                    break
                start = self.line
                words = self.statement()
                if not words:
                    self.fail("empty statement")
                keyword = words[0]

                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                        self.fail("unparsed UNITS statement")
                    self.units = self.integer(words[3])
                elif keyword == "DESIGN":
                    self.design = words[1]
                elif keyword == "DIEAREA":
                    self.diearea = self.area(words[1:])
                elif keyword in DEF_HEADER:
                    pass
                elif keyword in ("VIAS", "PINS", "SPECIALNETS") or keyword in SKIPPED:
                    if len(words) != 2:
                        self.fail("unparsed section header %s" % " ".join(words))
                    if self.position != len(self.words):
                        self.fail("text after the %s header" % keyword)
                    if keyword in seen:
                        self.fail("a second %s section" % keyword)
                    seen.add(keyword)
                    if keyword in SKIPPED:
                        self.skip(SKIPPED[keyword])
                        continue
                    count = self.integer(words[1])
                    found = {"VIAS": self.read_vias, "PINS": self.read_pins,
                             "SPECIALNETS": self.read_specialnets}[keyword]()
                    if found != count:
                        self.fail("%s says %d statements, %d were read" % (keyword, count, found), start)
                else:
                    self.fail("unparsed statement %s" % keyword, start)

        for keyword in ("PINS", "SPECIALNETS"):
            if keyword not in seen:
                self.fail("no %s section" % keyword, 0)
        if self.units is None or self.diearea is None or self.design is None:
            self.fail("no UNITS, DESIGN or DIEAREA statement", 0)

    def area(self, words):
        points = []
        index = 0
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                self.fail("unparsed DIEAREA")
            points.append((self.integer(words[index + 1]), self.integer(words[index + 2])))
            index += 4
        if len(points) < 2:
            self.fail("DIEAREA has %d points" % len(points))
        return tuple(points)

    def outline(self):
        xs = [x for x, _ in self.diearea]
        ys = [y for _, y in self.diearea]
        return min(xs), min(ys), max(xs), max(ys)

    def skip(self, closing):
        length = len(closing)
        for text in self.stream:
            self.line += 1
            if text.startswith(closing) and text[length:].strip() == "":
                self.words = []
                self.position = 0
                return
        self.fail("the file ends inside a section, before %s" % closing)

    def section_end(self, name):
        if self.peek() == "END":
            self.next()
            self.expect(name)
            if self.position != len(self.words):
                self.fail("text after END %s" % name)
            return True
        return False

    # VIAS
    def read_vias(self):
        count = 0
        while not self.section_end("VIAS"):
            self.expect("-")
            name = self.next()
            words = self.statement()
            layers = []
            if "LAYERS" in words:
                index = words.index("LAYERS")
                layers = [words[index + 1], words[index + 3]]
            else:
                for index, word in enumerate(words[:-1]):
                    if word in ("RECT", "POLYGON") and words[index + 1] not in layers:
                        layers.append(words[index + 1])
                # Cut layers of ASAP7 are V1 to V9
                layers = [layer for layer in layers if not layer.startswith("V")]
            self.vias[name] = {"layers": layers, "text": " ".join(words)}
            count += 1
        return count

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]["layers"]
        match = TECH_VIA.match(name)
        if match:
            return ["M" + match.group(1), "M" + match.group(2)]
        return None

    # PINS
    def read_pins(self):
        count = 0
        while not self.section_end("PINS"):
            line = self.line
            self.expect("-")
            name = self.next()
            if name in self.pins:
                self.fail("pin %s given twice" % name)
            pin = {"direction": "none", "use": "SIGNAL", "ports": [], "line": line}
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            while True:
                word = self.next()
                if word == ";":
                    break
                if word != "+":
                    self.fail("unparsed %r in pin %s" % (word, name))
                key = self.next()
                if key in ("NET", "DIRECTION", "USE"):
                    pin[key.lower()] = self.next()
                elif key == "SPECIAL":
                    pass
                elif key == "PORT":
                    if port["shapes"] or port["place"]:
                        port = {"shapes": [], "place": None}
                        pin["ports"].append(port)
                elif key in ("LAYER", "POLYGON"):
                    layer = self.next()
                    while self.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        self.next()
                        self.next()
                    if key == "LAYER":
                        port["shapes"].append(("RECT", layer, self.fixed_point(), self.fixed_point()))
                    else:
                        points = []
                        while self.peek() == "(":
                            points.append(self.fixed_point())
                        port["shapes"].append(("POLYGON", layer, points))
                elif key in ("PLACED", "FIXED", "COVER"):
                    point = self.fixed_point()
                    orient = self.next()
                    if orient not in ORIENTS:
                        self.fail("pin %s has orientation %r" % (name, orient))
                    port["place"] = (point, orient)
                elif key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                    self.skip_values()
                else:
                    self.fail("unparsed +%s in pin %s" % (key, name))
            self.pins[name] = self.place_pin(name, pin)
            self.pin_order.append(name)
            count += 1
        return count

    def place_pin(self, name, pin):
        shapes = []
        places = []
        for port in pin["ports"]:
            if port["place"] is None:
                if port["shapes"]:
                    self.fail("pin %s has shapes but no place" % name, pin["line"])
                continue
            (x0, y0), orient = port["place"]
            move = TRANSFORM[orient]
            places.append("( %d %d ) %s" % (x0, y0, orient))
            for shape in port["shapes"]:
                points = [move(x, y) for x, y in shape[2:]] if shape[0] == "RECT" else [move(x, y) for x, y in shape[2]]
                points = [(x + x0, y + y0) for x, y in points]
                if shape[0] == "RECT":
                    shapes.append(rect(shape[1], points[0][0], points[0][1], points[1][0], points[1][1]))
                else:
                    shapes.append(("POLYGON", shape[1], tuple(points)))
        return {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes),
                "places": places, "line": pin["line"]}

    # SPECIALNETS
    def read_specialnets(self):
        count = 0
        while not self.section_end("SPECIALNETS"):
            self.expect("-")
            name = self.next()
            if name in self.straps:
                self.fail("special net %s given twice" % name)
            straps = self.straps[name] = Counter()
            vias = self.strap_vias[name] = Counter()
            while self.peek() == "(":
                while self.next() != ")":
                    pass
            key = None
            while True:
                if key is None:
                    word = self.next()
                    if word == ";":
                        break
                    if word != "+":
                        self.fail("unparsed %r in special net %s" % (word, name))
                    key = self.next()
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if key == "SHIELD":
                        self.next()
                    key = self.wiring(straps, vias)
                    if key == ";":
                        break
                    continue
                if key == "RECT":
                    layer = self.next()
                    start, end = self.fixed_point(), self.fixed_point()
                    if layer == STRAP_LAYER:
                        straps[rect(layer, start[0], start[1], end[0], end[1])] += 1
                elif key == "POLYGON":
                    layer = self.next()
                    points = []
                    while self.peek() == "(":
                        points.append(self.fixed_point())
                    if layer == STRAP_LAYER:
                        straps[("POLYGON", layer, tuple(points))] += 1
                elif key == "VIA":
                    via = self.next()
                    if self.via_layers(via) is None:
                        self.fail("via %s is not defined in the DEF, so its layers are unknown" % via)
                    orient = self.next() if self.peek() in ORIENTS else "N"
                    while self.peek() == "(":
                        x, y = self.fixed_point()
                        self.add_via(vias, None, via, orient, x, y)
                elif key in ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                             "FIXEDBUMP", "SHAPE", "MASK", "STYLE", "PROPERTY"):
                    self.skip_values()
                else:
                    self.fail("unparsed +%s in special net %s" % (key, name))
                key = None
            count += 1
        return count

    def add_via(self, vias, layer, name, orient, x, y, columns=1, rows=1, step_x=0, step_y=0):
        layers = self.via_layers(name)
        if layers is None:
            if layer in STRAP_VIA_LAYERS:
                self.fail("via %s on %s is not defined in the DEF, so its layers are unknown" % (name, layer))
            return None
        if all(strap in layers for strap in STRAP_VIA_LAYERS):
            for column in range(columns):
                for row in range(rows):
                    vias[(name, orient, x + column * step_x, y + row * step_y)] += 1
        return layers

    def wiring(self, straps, vias):
        layer = self.next()
        width = self.integer()
        style = False
        last = None
        started = False
        while True:
            word = self.peek()
            if word == "+":
                self.next()
                key = self.next()
                if started or key not in ("SHAPE", "STYLE", "MASK"):
                    return key
                style = style or key == "STYLE"
                self.next()
            elif word == ";":
                self.next()
                return ";"
            elif word == "NEW":
                self.next()
                layer = self.next()
                width = self.integer()
                style = False
                last = None
                started = False
            elif word == "(":
                started = True
                x, y, extension = self.point()
                if last is None and "*" in (x, y):
                    self.fail("first point of a path has *")
                x = last[0] if x == "*" else self.integer(x)
                y = last[1] if y == "*" else self.integer(y)
                point = (x, y, extension)
                if last is not None and layer is None:
                    self.fail("path goes on after a via of unknown layers")
                if last is not None and layer == STRAP_LAYER:
                    if style:
                        self.fail("STYLE wire on %s" % layer)
                    straps[segment_rect(layer, width, last, point, self.path, self.line)] += 1
                last = point
            elif word == "MASK":
                self.next()
                self.next()
            else:
                started = True
                via = self.next()
                orient = self.next() if self.peek() in ORIENTS else "N"
                array = (1, 1, 0, 0)
                if self.peek() == "DO":
                    self.next()
                    columns = self.integer()
                    self.expect("BY")
                    rows = self.integer()
                    self.expect("STEP")
                    array = (columns, rows, self.integer(), self.integer())
                if last is None:
                    self.fail("via %s before any point" % via)
                layers = self.add_via(vias, layer, via, orient, last[0], last[1], *array)
                if layers is None or layer not in layers:
                    layer = None
                else:
                    others = [other for other in layers if other != layer]
                    layer = others[0] if len(others) == 1 else None


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.differences = 0
        self.groups = []

    def diff(self, item, subject, reference, candidate):
        self.differences += 1
        self.lines.append("DIFF  %-14s %-18s reference %s  candidate %s" % (item, subject, reference, candidate))

    def same(self, item, subject, reference, candidate):
        if reference != candidate:
            self.diff(item, subject, reference, candidate)

    def group(self, name, items, before, detail):
        differ = self.differences - before
        verdict = "PASS" if differ == 0 else "FAIL"
        self.groups.append("%-5s %-18s %7d items, %d differ: %s" % (verdict, name, items, differ, detail))

    # Missing and extra shapes are paired in sorted order, so that a moved
    # shape reads as one line
    def shapes(self, item, subject, reference, candidate):
        missing = sorted((reference - candidate).elements())
        extra = sorted((candidate - reference).elements())
        for index in range(max(len(missing), len(extra))):
            self.diff(item, subject, shape_text(missing[index]) if index < len(missing) else "none",
                      shape_text(extra[index]) if index < len(extra) else "none")


def layers_text(shapes):
    return ",".join(sorted({shape[1] for shape in shapes})) or "none"


def def_place(pin, die):
    box = bounds(pin["shapes"])
    return "%s %s" % (edge_of(box, die), ", ".join(pin["places"]) or "unplaced")


def lef_place(pin, die):
    box = bounds(pin["shapes"])
    if box is None:
        return "none"
    return "%s ( %s %s )" % (edge_of(box, die), number((box[0] + box[2]) / 2), number((box[1] + box[3]) / 2))


def pin_items(report, view, name, reference, candidate, dies, place):
    items = [("direction", lambda pin, die: pin["direction"]),
             ("use", lambda pin, die: pin["use"]),
             ("layer", lambda pin, die: layers_text(pin["shapes"]))]
    if place:
        items.append(("place", place))
    for item, value in items:
        report.same(view + "." + item, name, value(reference, dies[0]), value(candidate, dies[1]))
    report.shapes(view + ".shape", name, Counter(reference["shapes"]), Counter(candidate["shapes"]))
    return len(items) + 1


def edge_orders(pins, die):
    orders = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        box = bounds(pin["shapes"])
        edge = edge_of(box, die)
        if edge in orders:
            orders[edge].append((along(edge, box), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in orders.items()}


def compare_orders(report, view, reference, candidate):
    for edge in EDGES:
        first, second = reference[edge], candidate[edge]
        places = max(len(first), len(second))
        differ = [index for index in range(places)
                  if index >= len(first) or index >= len(second) or first[index] != second[index]]
        if differ:
            index = differ[0]
            report.diff(view + ".order", "%s edge pin %d" % (edge, index + 1),
                        first[index] if index < len(first) else "none",
                        "%s, %d of %d places differ" % (second[index] if index < len(second) else "none",
                                                        len(differ), places))


def compare(reference_lef, reference_def, candidate_lef, candidate_def):
    report = Report()

    # Outline
    before = report.differences
    report.same("def.units", "DISTANCE MICRONS", reference_def.units, candidate_def.units)
    report.same("def.design", "DESIGN", reference_def.design, candidate_def.design)
    report.same("def.diearea", "DIEAREA", " ".join("( %d %d )" % point for point in reference_def.diearea),
                " ".join("( %d %d )" % point for point in candidate_def.diearea))
    report.same("lef.units", "DATABASE MICRONS", reference_lef.units, candidate_lef.units)
    report.same("lef.macro", "MACRO", reference_lef.macro, candidate_lef.macro)
    report.same("lef.class", "CLASS", reference_lef.macro_class, candidate_lef.macro_class)
    report.same("lef.size", "SIZE", "%d BY %d" % reference_lef.size, "%d BY %d" % candidate_lef.size)
    report.same("lef.origin", "ORIGIN", "%d %d" % reference_lef.origin, "%d %d" % candidate_lef.origin)
    report.group("outline", 8, before, "DEF units, design and DIEAREA, LEF units, macro, class, SIZE and ORIGIN")
    if reference_def.units != candidate_def.units or reference_lef.units != candidate_lef.units:
        raise CannotRun("the views use different database units, so no coordinate can be compared")

    # Pin names
    before = report.differences
    names = 0
    for view, first, second in (("def", reference_def, candidate_def), ("lef", reference_lef, candidate_lef)):
        for name in first.pin_order:
            if name not in second.pins:
                report.diff(view + ".pin", name, "present", "missing")
        for name in second.pin_order:
            if name not in first.pins:
                report.diff(view + ".pin", name, "missing", "present")
        names += len(set(first.pins) | set(second.pins))
    report.group("pin names", names, before, "DEF %d and LEF %d reference pins"
                 % (len(reference_def.pins), len(reference_lef.pins)))

    die = {"def": (reference_def.outline(), candidate_def.outline()),
           "lef": (reference_lef.outline(), candidate_lef.outline())}
    signal = [name for name in reference_def.pin_order if reference_def.pins[name]["use"] not in SUPPLY_USES]
    signal += [name for name in reference_lef.pin_order
               if name not in reference_def.pins and reference_lef.pins[name]["use"] not in SUPPLY_USES]
    supply = [name for name in reference_def.pin_order + reference_lef.pin_order if name not in signal]
    supply = sorted(set(supply), key=supply.index)

    # Signal and supply pins
    counts = {}
    for label, names, places in (("signal pins", signal, True), ("supply pins", supply, False)):
        before = report.differences
        items = 0
        pins = 0
        for name in names:
            compared = False
            if name in reference_def.pins and name in candidate_def.pins:
                items += pin_items(report, "def", name, reference_def.pins[name], candidate_def.pins[name],
                                   die["def"], def_place)
                compared = True
            if name in reference_lef.pins and name in candidate_lef.pins:
                items += pin_items(report, "lef", name, reference_lef.pins[name], candidate_lef.pins[name],
                                   die["lef"], lef_place if places else None)
                compared = True
            pins += compared
        counts[label] = (pins, items)
        shapes = sum(len(view.pins[name]["shapes"]) for view in (reference_def, reference_lef)
                     for name in names if name in view.pins)
        report.group(label, items, before, "%d pins, %d reference shapes in DEF and LEF" % (pins, shapes))

    # Order along the edges
    before = report.differences
    edge_pins = 0
    for view, first, second in (("def", reference_def, candidate_def), ("lef", reference_lef, candidate_lef)):
        orders = (edge_orders(first.pins, die[view][0]), edge_orders(second.pins, die[view][1]))
        compare_orders(report, view, *orders)
        edge_pins += sum(len(orders[0][edge]) for edge in EDGES)
    per_edge = edge_orders(reference_def.pins, die["def"][0])
    report.group("edge order", 2 * len(EDGES), before, "%d reference pins in DEF and LEF, DEF %s"
                 % (edge_pins, " ".join("%s %d" % (edge, len(per_edge[edge])) for edge in EDGES)))

    # Supply straps and their vias
    before = report.differences
    straps = 0
    for net in SUPPLY_NETS:
        for view in (reference_def, candidate_def):
            if net not in view.straps:
                raise CannotRun("%s: no special net %s" % (view.path, net))
        report.shapes("def.strap", net, reference_def.straps[net], candidate_def.straps[net])
        straps += sum(reference_def.straps[net].values())
    report.group("%s straps" % STRAP_LAYER, straps, before, ", ".join(
        "%s %d" % (net, sum(reference_def.straps[net].values())) for net in SUPPLY_NETS))

    before = report.differences
    vias = 0
    used = set()
    for net in SUPPLY_NETS:
        first, second = reference_def.strap_vias[net], candidate_def.strap_vias[net]
        for key in sorted(first - second):
            report.diff("def.via", net, "%s %s ( %d %d )" % key, "none")
        for key in sorted(second - first):
            report.diff("def.via", net, "none", "%s %s ( %d %d )" % key)
        vias += sum(first.values())
        used |= {key[0] for key in first} | {key[0] for key in second}
    for name in sorted(used):
        definitions = [view.vias[name]["text"] if name in view.vias else "technology via"
                       for view in (reference_def, candidate_def)]
        report.same("def.viadef", name, definitions[0], definitions[1])
    report.group("%s-%s vias" % STRAP_VIA_LAYERS, vias + len(used), before, "%s, %d via definitions" % (
        ", ".join("%s %d" % (net, sum(reference_def.strap_vias[net].values())) for net in SUPPLY_NETS), len(used)))

    # Reserved tracks in the abstract
    before = report.differences
    first = Counter(reference_lef.obs.get(OBS_LAYER, []))
    second = Counter(candidate_lef.obs.get(OBS_LAYER, []))
    report.shapes("lef.obs", OBS_LAYER, first, second)
    rules = [" ".join(sorted(view.obs_rules.get(OBS_LAYER, []))) or "none" for view in (reference_lef, candidate_lef)]
    report.same("lef.obsrule", OBS_LAYER, rules[0], rules[1])
    obs = sum(first.values())
    report.group("%s obstructions" % OBS_LAYER, obs + 1, before, "%d reference and %d candidate shapes, rule %s"
                 % (obs, sum(second.values()), rules[0]))

    # The other metal obstructions of the abstract, which the chip routes
    # around as well
    before = report.differences
    others = 0
    for layer in OTHER_OBS_LAYERS:
        first = Counter(reference_lef.obs.get(layer, []))
        second = Counter(candidate_lef.obs.get(layer, []))
        if not first:
            raise CannotRun("the reference abstract has no %s obstruction" % layer)
        report.shapes("lef.obs", layer, first, second)
        rules = [" ".join(sorted(view.obs_rules.get(layer, []))) or "none" for view in (reference_lef, candidate_lef)]
        report.same("lef.obsrule", layer, rules[0], rules[1])
        others += sum(first.values()) + 1
    report.group("other obstructions", others, before, "%s" % ", ".join(
        "%s %d" % (layer, len(reference_lef.obs.get(layer, []))) for layer in OTHER_OBS_LAYERS))

    counts["straps"] = straps
    counts["vias"] = vias
    counts["obs"] = obs
    return report, counts


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--candidate-lef", required=True)
    parser.add_argument("--candidate-def", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    if os.path.exists(args.report):
        os.remove(args.report)
    header = ["reference  %s  %s" % (args.reference_lef, args.reference_def),
              "candidate  %s  %s" % (args.candidate_lef, args.candidate_def)]
    try:
        views = [Lef(args.reference_lef), Def(args.reference_def), Lef(args.candidate_lef), Def(args.candidate_def)]
        report, counts = compare(*views)
    except CannotRun as error:
        lines = header + ["check_dropin: cannot run: %s" % error]
        status = 1
    else:
        signal_pins, signal_items = counts["signal pins"]
        supply_pins, supply_items = counts["supply pins"]
        verdict = "pass, no differences" if report.differences == 0 else "FAIL, %d differences" % report.differences
        summary = ("check_dropin: %s in %d signal pins (%d items), %d edges (%d orders), %d supply pins "
                   "(%d items), %d %s straps, %d %s-%s vias, %d %s obstructions"
                   % (verdict, signal_pins, signal_items, len(EDGES), 2 * len(EDGES), supply_pins, supply_items,
                      counts["straps"], STRAP_LAYER, counts["vias"], STRAP_VIA_LAYERS[0], STRAP_VIA_LAYERS[1],
                      counts["obs"], OBS_LAYER))
        lines = header + report.lines + report.groups + ["time       %.1f s" % (time.time() - start), summary]
        status = 1 if report.differences else 0

    text = "\n".join(lines) + "\n"
    folder = os.path.dirname(args.report)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.report, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
