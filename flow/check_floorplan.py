#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from collections import defaultdict

CHAIN_LIMIT = 400          # every chain holds fewer flops than this
CHANNEL_LIMIT = 12.0       # um between partitions and from them to the die edges
NORTH_BAND = 10.0          # um of M6 under the partition's north edge kept for the top
KEEP_OUT_MARGIN = 2.0      # um past u_part3's last lane pin where the north keep-out starts
CLOCK_CENTRE = 1.0         # um that the partition's clk pin may lie off the south edge's middle
PART_UTILIZATION = 62.0    # percent, with a tolerance of one point
TOP_LAYER = {"part": "M6", "top": "M7"}


class InputError(Exception):
    pass


# INPUT FILES
def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


def tokens_of(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in line.split():
            yield token, number


# LEF
# Only the routing layers, via layers and the macros' sizes and pin shapes are taken.
def read_lefs(paths):
    layers = []
    layer_width = {}
    vias = {}
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        units = 1000.0
        stream = [token for token, _ in tokens_of(text)]
        index = 0
        while index < len(stream):
            token = stream[index]
            if token == "DATABASE" and stream[index + 1] == "MICRONS":
                units = float(stream[index + 2])
                index += 3
            elif token == "LAYER" and index + 3 < len(stream) and stream[index + 2] == "TYPE":
                name, kind = stream[index + 1], stream[index + 3]
                if kind in ("ROUTING", "CUT"):
                    layers.append((name, kind))
                end = stream.index("END", index)
                while stream[end + 1] != name:
                    end = stream.index("END", end + 1)
                body = stream[index:end]
                if "WIDTH" in body:
                    layer_width[name] = float(body[body.index("WIDTH") + 1])
                index = end + 2
            elif token == "VIA" and index + 1 < len(stream):
                name = stream[index + 1]
                end = stream.index("END", index)
                while stream[end + 1] != name:
                    end = stream.index("END", end + 1)
                body = stream[index:end]
                vias[name] = {body[position + 1] for position, word in enumerate(body) if word == "LAYER"}
                index = end + 2
            elif token == "PROPERTYDEFINITIONS":
                index = stream.index("PROPERTYDEFINITIONS", index + 1) + 1
            elif token == "MACRO":
                name = stream[index + 1]
                end = index + 2
                macro = {"size": None, "class": "", "pins": defaultdict(list)}
                pin = None
                layer = None
                while not (stream[end] == "END" and stream[end + 1] == name):
                    word = stream[end]
                    if word == "CLASS" and pin is None and layer is None:
                        macro["class"] = " ".join(stream[end + 1:end + 3]).rstrip(";").strip()
                    elif word == "SIZE":
                        macro["size"] = (float(stream[end + 1]), float(stream[end + 3].rstrip(";")))
                    elif word == "PIN":
                        pin = stream[end + 1]
                    elif word == "OBS":
                        pin = None
                    elif word == "LAYER":
                        layer = stream[end + 1]
                    elif word == "RECT" and pin is not None:
                        values = [float(value) for value in stream[end + 1:end + 5]]
                        macro["pins"][pin].append((layer, values))
                    end += 1
                macros[name] = macro
                index = end + 2
            else:
                index += 1
    routing = [name for name, kind in layers if kind == "ROUTING"]
    if not routing:
        raise InputError("no routing layers in the LEF files")
    return {"routing": routing, "all": [name for name, _ in layers], "width": layer_width,
            "vias": vias, "macros": macros}


# DEF
def statements(text, path):
    current = []
    start = None
    pending_end = False
    for token, line in tokens_of(text):
        if pending_end:
            yield ["END", token], line
            pending_end = False
            continue
        if not current and token == "END":
            pending_end = True
            continue
        if not current:
            start = line
        if token == ";":
            yield current, start
            current = []
        elif token.endswith(";") and not token.startswith('"'):
            current.append(token[:-1])
            yield current, start
            current = []
        else:
            current.append(token)
    if current or pending_end:
        raise InputError(f"{path}: the file ends inside a statement begun on line {start}")


def point(words, index, last):
    if words[index] != "(":
        raise ValueError("point expected")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise ValueError("point of a wrong size")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def transform(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turn:
        raise ValueError(f"orientation {orient}")
    moved = [turn[orient](x, y) for x, y in corners]
    return (min(p[0] for p in moved), min(p[1] for p in moved),
            max(p[0] for p in moved), max(p[1] for p in moved))


class Def:
    SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}
    SKIPPED_SECTIONS = {"NONDEFAULTRULES", "STYLES", "FILLS", "SCANCHAINS",
                        "GROUPS", "REGIONS"}

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.wires = []
        self.vias = {}
        self.section = None
        for words, line in statements(read_text(path, "DEF"), path):
            try:
                self.take(words)
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}:{line}: cannot parse '{' '.join(words[:12])}' ({error})")
        if self.units is None or self.die is None:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        if self.section is not None:
            raise InputError(f"{path}: section {self.section} is not closed")

    def microns(self, value):
        return value / self.units

    def take(self, words):
        if not words:
            raise ValueError("empty statement")
        head = words[0]
        if head == "END":
            if words[1] == "DESIGN" and self.section is None:
                return
            if words[1] != self.section:
                raise ValueError(f"END {words[1]} inside {self.section}")
            self.section = None
            return
        if self.section in self.SKIPPED_SECTIONS:
            return
        if self.section is not None:
            if head != "-":
                raise ValueError(f"statement outside an entry of {self.section}")
            getattr(self, "take_" + self.section.lower())(words[1:])
            return
        if head in self.SIMPLE:
            return
        if head == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise ValueError("units")
            self.units = float(words[3])
        elif head == "DIEAREA":
            first, index = point(words, 1, None)
            second, index = point(words, index, first)
            if index != len(words):
                raise ValueError("a polygonal die")
            self.die = (first[0], first[1], second[0], second[1])
        elif head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") \
                or head in self.SKIPPED_SECTIONS:
            int(words[1])
            self.section = head
        else:
            raise ValueError(f"unknown statement {head}")

    # Sections
    def take_components(self, words):
        name, master = words[0], words[1]
        entry = {"master": master, "status": "UNPLACED", "at": None, "orient": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("PLACED", "FIXED", "COVER"):
                entry["at"], index = point(words, index, None)
                entry["orient"] = words[index]
                entry["status"] = option
                index += 1
            elif option == "UNPLACED":
                pass
            elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 1
            elif option == "HALO":
                if words[index] == "SOFT":
                    index += 1
                index += 4
            elif option == "PROPERTY":
                index += 2
            else:
                raise ValueError(f"component option {option}")
        self.components[name] = entry

    def take_pins(self, words):
        name = words[0]
        entry = {"use": "SIGNAL", "ports": []}
        shapes = []
        index = 1

        def close_port():
            if shapes:
                entry["ports"].append(list(shapes))
                shapes.clear()

        placement = None
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("NET", "DIRECTION"):
                index += 1
            elif option == "USE":
                entry["use"] = words[index]
                index += 1
            elif option == "SPECIAL":
                pass
            elif option == "PORT":
                close_port()
                placement = None
            elif option == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, index = point(words, index, None)
                high, index = point(words, index, low)
                shapes.append([layer, (low[0], low[1], high[0], high[1]), placement])
            elif option in ("PLACED", "FIXED", "COVER"):
                at, index = point(words, index, None)
                orient = words[index]
                index += 1
                for shape in shapes:
                    if shape[2] is None:
                        box = transform(shape[1], orient)
                        shape[1] = (box[0] + at[0], box[1] + at[1], box[2] + at[0], box[3] + at[1])
                        shape[2] = option
            else:
                raise ValueError(f"pin option {option}")
        close_port()
        for port in entry["ports"]:
            for shape in port:
                if shape[2] is None:
                    raise ValueError(f"pin {name} is not placed")
        self.pins[name] = entry

    def take_blockages(self, words):
        entry = {"layer": None, "kind": words[0], "boxes": []}
        index = 0
        if words[0] == "LAYER":
            entry["layer"] = words[1]
            index = 2
        elif words[0] == "PLACEMENT":
            index = 1
        else:
            raise ValueError(f"blockage kind {words[0]}")
        while index < len(words):
            word = words[index]
            if word == "+":
                option = words[index + 1]
                index += 2
                if option in ("SOFT", "PUSHDOWN", "EXCEPTPGNET", "FILLS", "SLOTS"):
                    pass
                elif option in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                    index += 1
                else:
                    raise ValueError(f"blockage option {option}")
            elif word == "RECT":
                low, index = point(words, index + 1, None)
                high, index = point(words, index, low)
                entry["boxes"].append((low[0], low[1], high[0], high[1]))
            elif word == "POLYGON":
                index += 1
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, corners[-1] if corners else None)
                    corners.append(corner)
                entry["boxes"].append((min(c[0] for c in corners), min(c[1] for c in corners),
                                       max(c[0] for c in corners), max(c[1] for c in corners)))
            else:
                raise ValueError(f"unexpected {word}")
        self.blockages.append(entry)

    def take_vias(self, words):
        name = words[0]
        layers = set()
        boxes = []
        index = 1
        rule = {}
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option == "RECT":
                layer = words[index]
                low, index = point(words, index + 1, None)
                high, index = point(words, index, low)
                layers.add(layer)
                boxes.append((layer, (low[0], low[1], high[0], high[1])))
            elif option == "LAYERS":
                layers.update(words[index:index + 3])
                rule["layers"] = words[index:index + 3]
                index += 3
            elif option in ("VIARULE", "PATTERN"):
                index += 1
            elif option in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[option] = [int(value) for value in words[index:index + 2]]
                index += 2
            elif option in ("ENCLOSURE", "OFFSET"):
                rule[option] = [int(value) for value in words[index:index + 4]]
                index += 4
            elif option == "POLYGON":
                layer = words[index]
                index += 1
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, corners[-1] if corners else None)
                    corners.append(corner)
                layers.add(layer)
                boxes.append((layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                      max(c[0] for c in corners), max(c[1] for c in corners))))
            else:
                raise ValueError(f"via option {option}")
        if "layers" in rule:
            # The array of cuts with the larger of the two enclosures on each side.
            rows, columns = rule.get("ROWCOL", [1, 1])
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule.get("CUTSPACING", [0, 0])
            enclosure = rule.get("ENCLOSURE", [0, 0, 0, 0])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
            for layer in rule["layers"]:
                boxes.append((layer, (-half_x, -half_y, half_x, half_y)))
        self.vias[name] = boxes

    def take_specialnets(self, words):
        self.take_net(words, special=True)

    def take_nets(self, words):
        self.take_net(words, special=False)

    def take_net(self, words, special):
        name = words[0]
        index = 1
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
            if index + 1 < len(words) and words[index] == "+" and words[index + 1] == "SYNTHESIZED":
                index += 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.take_route(name, words, index, special)
            elif option == "SHIELD":
                index = self.take_route(name, words, index + 1, special)
            elif option in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN",
                            "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "ESTCAP", "SHIELDNET"):
                index += 1
            elif option == "PROPERTY":
                index += 2
            elif option in ("RECT", "POLYGON", "VIA"):
                layer = words[index]
                index += 1
                if option == "RECT":
                    low, index = point(words, index, None)
                    high, index = point(words, index, low)
                    self.wires.append((name, layer, (low[0], low[1], high[0], high[1])))
                else:
                    while index < len(words) and words[index] == "(":
                        _, index = point(words, index, None)
            else:
                raise ValueError(f"net option {option}")

    def take_route(self, name, words, index, special):
        while True:
            layer = words[index]
            if layer not in self.lef["all"]:
                raise ValueError(f"route on unknown layer {layer}")
            index += 1
            width = None
            if special:
                width = int(words[index])
                index += 1
            while words[index] in ("+", "TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "+":
                    if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                        raise ValueError(f"route option {words[index + 1]}")
                    index += 3
                elif words[index] == "TAPER":
                    index += 1
                else:
                    index += 2
            if width is None:
                width = int(round(self.lef["width"].get(layer, 0) * self.units))
            last = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    current, index = point(words, index, last)
                    if last is not None:
                        half = width // 2
                        box = (min(last[0], current[0]) - (half if last[0] == current[0] else 0),
                               min(last[1], current[1]) - (half if last[1] == current[1] else 0),
                               max(last[0], current[0]) + (half if last[0] == current[0] else 0),
                               max(last[1], current[1]) + (half if last[1] == current[1] else 0))
                        self.wires.append((name, layer, box))
                    last = current
                elif word in ("MASK", "RECT", "VIRTUAL"):
                    if word == "MASK":
                        index += 2
                    elif word == "RECT":
                        corner, index = point(words, index + 1, None)
                        if last is not None:
                            self.wires.append((name, layer, (last[0] + corner[0], last[1] + corner[1],
                                                             last[0] + corner[1], last[1] + corner[1])))
                    else:
                        last, index = point(words, index + 1, last)
                elif word in ("NEW", "+"):
                    break
                else:
                    if word not in self.vias and word not in self.lef["vias"]:
                        raise ValueError(f"unknown via {word}")
                    if last is None:
                        raise ValueError(f"via {word} without a point")
                    for via_layer, box in self.vias.get(word, []):
                        self.wires.append((name, via_layer, (last[0] + box[0], last[1] + box[1],
                                                             last[0] + box[2], last[1] + box[3])))
                    for via_layer in self.lef["vias"].get(word, set()):
                        self.wires.append((name, via_layer, (last[0], last[1], last[0], last[1])))
                    index += 1
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    # Geometry
    def component_box(self, name):
        entry = self.components[name]
        macro = self.lef["macros"].get(entry["master"])
        if macro is None or macro["size"] is None:
            raise InputError(f"no LEF size for {entry['master']}")
        width, height = (round(value * self.units) for value in macro["size"])
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = entry["at"]
        return (x, y, x + width, y + height)

    def pin_box(self, name):
        boxes = [shape[1] for port in self.pins[name]["ports"] for shape in port]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def pin_side(self, name):
        x0, y0, x1, y1 = self.pin_box(name)
        die = self.die
        if y0 <= die[1]:
            return "south"
        if y1 >= die[3]:
            return "north"
        if x0 <= die[0]:
            return "west"
        if x1 >= die[2]:
            return "east"
        return "inside"

    def macro_pin_boxes(self, component, pin_pattern):
        entry = self.components[component]
        macro = self.lef["macros"][entry["master"]]
        left, bottom, right, top = self.component_box(component)
        boxes = []
        for pin, shapes in macro["pins"].items():
            if not re.fullmatch(pin_pattern, pin):
                continue
            for _, (x0, y0, x1, y1) in shapes:
                x0, y0, x1, y1 = (round(value * self.units) for value in (x0, y0, x1, y1))
                if entry["orient"] == "N":
                    boxes.append((left + x0, bottom + y0, left + x1, bottom + y1))
                elif entry["orient"] == "FN":
                    boxes.append((right - x1, bottom + y0, right - x0, bottom + y1))
                else:
                    raise InputError(f"{component} stands at {entry['orient']}, which the check does not map")
        return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# SETTINGS
# The flow's settings are the literal "set NAME VALUE" lines of a level's Tcl, and
# its set_routing_layers commands.
def read_settings(paths):
    values = {}
    routing = []
    for path in paths:
        for number, line in enumerate(read_text(path, "settings").splitlines(), 1):
            code = line.split(";#", 1)[0].strip()
            match = re.fullmatch(r"set\s+(\w+)\s+([^\s\[\]$\"{}]+)", code)
            if match:
                values[match.group(1)] = match.group(2)
            if code.startswith("set_routing_layers"):
                routing.append((path, number, code))
    return values, routing


def setting(values, name, kind=str):
    if name not in values:
        raise InputError(f"the settings give no literal value for {name}")
    try:
        return kind(values[name])
    except ValueError:
        raise InputError(f"the setting {name} = {values[name]} is not a {kind.__name__}")


def routing_top(values, routing, layers):
    tops = []
    for path, number, code in routing:
        for option, span in re.findall(r"-(signal|clock)\s+(\S+)", code):
            span = re.sub(r"\$(?:::)?(\w+)", lambda match: setting(values, match.group(1)), span)
            parts = span.split("-")
            if len(parts) != 2 or any(part not in layers for part in parts):
                raise InputError(f"{path}:{number}: cannot read the layer range {span}")
            tops.append((option, parts[0], parts[1]))
        if not re.findall(r"-(signal|clock)", code):
            raise InputError(f"{path}:{number}: no layer range in '{code}'")
    if not tops:
        raise InputError("the settings hold no set_routing_layers")
    return tops


# SCAN CHAINS
def read_chains(path, design):
    lines = read_text(path, "chain list").splitlines()
    if not lines or lines[0] != "chain\tposition\tinstance":
        raise InputError(f"{path}:1: the header is not 'chain<TAB>position<TAB>instance'")
    chains = defaultdict(list)
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        if position != len(chains[chain]):
            raise InputError(f"{path}:{number}: chain {chain} position {position} out of order")
        if instance in seen:
            raise InputError(f"{path}:{number}: {instance} stands in a chain twice")
        if instance not in design.components:
            raise InputError(f"{path}:{number}: {instance} is not in the design")
        seen.add(instance)
        chains[chain].append(instance)
    return chains


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, rule, text):
        print(f"ok   {rule}: {text}")

    def fail(self, rule, text):
        print(f"FAIL {rule}: {text}")
        self.failures += 1

    def expect(self, rule, good, text):
        (self.passed if good else self.fail)(rule, text)


def check_utilization(report, design, values, level):
    area = 0
    for name in design.components:
        box = design.component_box(name)
        area += (box[2] - box[0]) * (box[3] - box[1])
    die = design.die
    placed = 100.0 * area / ((die[2] - die[0]) * (die[3] - die[1]))
    if level == "part":
        start = 100.0 * setting(values, "utilization", float)
        report.expect("utilization", abs(start - PART_UTILIZATION) <= 1.0,
                      f"floorplan at {start:.1f}% (target {PART_UTILIZATION:.0f} +- 1), placed {placed:.1f}%")
    else:
        report.passed("utilization", f"placed {placed:.1f}% of the die")


def check_chains(report, design, values, chains_path):
    chains = read_chains(chains_path, design)
    wanted = setting(values, "scan_chain_count", int)
    report.expect("chains", sorted(chains) == list(range(wanted)),
                  f"{len(chains)} chains, {wanted} wanted")
    longest = max((len(members) for members in chains.values()), default=0)
    over = [chain for chain, members in chains.items() if len(members) >= CHAIN_LIMIT]
    report.expect("chains", not over,
                  f"longest chain {longest} flops, limit {CHAIN_LIMIT - 1}"
                  + (f", over it: {sorted(over)}" if over else ""))


def check_layers(report, design, values, routing, level):
    layers = design.lef["routing"]
    wanted = TOP_LAYER[level]
    tops = routing_top(values, routing, layers)
    wrong = [f"-{option} {low}-{high}" for option, low, high in tops
             if layers.index(high) > layers.index(wanted)]
    report.expect("routing_layers", not wrong,
                  f"settings route up to {max((high for _, _, high in tops), key=layers.index)}, "
                  f"limit {wanted}" + (f", over it: {' '.join(wrong)}" if wrong else ""))
    highest = layers.index(wanted)
    above = sorted({layer for _, layer, _ in design.wires
                    if layer in layers and layers.index(layer) > highest})
    above += sorted({shape[0] for pin in design.pins.values() for port in pin["ports"] for shape in port
                     if shape[0] in layers and layers.index(shape[0]) > highest})
    report.expect("routing_layers", not above,
                  f"no wiring or pin above {wanted}" if not above else f"shapes on {' '.join(sorted(set(above)))}")


def signal_pins(design):
    return sorted(name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND"))


def check_part(report, design, values, routing, chains_path):
    die = design.die
    width = die[2] - die[0]
    check_utilization(report, design, values, "part")

    # North band
    band = (die[0], die[3] - round(NORTH_BAND * design.units), die[2], die[3])
    band_setting = setting(values, "north_band", float)
    report.expect("keep_out", band_setting >= NORTH_BAND,
                  f"north band setting {band_setting} um, {NORTH_BAND} wanted")
    covered = any(entry["layer"] == "M6" and box[0] <= band[0] and box[1] <= band[1]
                  and box[2] >= band[2] and box[3] >= band[3]
                  for entry in design.blockages for box in entry["boxes"])
    report.expect("keep_out", covered, "M6 blockage over the north band"
                  if covered else "no M6 blockage covers the north band")
    inside = sorted({net for net, layer, box in design.wires if layer == "M6" and overlaps(box, band)})
    report.expect("keep_out", not inside, "no M6 wiring in the north band"
                  if not inside else f"M6 wiring of {' '.join(inside[:5])} in the north band")

    # Pin sides
    wrong = []
    for name in signal_pins(design):
        side = design.pin_side(name)
        wanted = "north" if name.startswith("lane_") else "south"
        if side != wanted:
            wrong.append(f"{name} {side}")
    report.expect("pin_sides", not wrong, "lane_* north, the rest south"
                  if not wrong else f"{len(wrong)} pins off their side: {', '.join(wrong[:6])}")
    if "clk" not in design.pins:
        raise InputError(f"{design.path}: no clk pin")
    clock = design.pin_box("clk")
    offset = design.microns((clock[0] + clock[2]) / 2 - (die[0] + width / 2))
    report.expect("pin_sides", design.pin_side("clk") == "south" and abs(offset) <= CLOCK_CENTRE,
                  f"clk {offset:+.2f} um from the south edge's middle, limit {CLOCK_CENTRE}")

    # Macro orientation
    master = setting(values, "macro_master")
    wrong = []
    count = 0
    for name, entry in design.components.items():
        if entry["master"] != master:
            continue
        count += 1
        box = design.component_box(name)
        wanted = "FN" if (box[0] + box[2]) / 2 < die[0] + width / 2 else "N"
        if entry["orient"] != wanted:
            wrong.append(f"{name} {entry['orient']}")
    report.expect("macro_orientation", count > 0 and not wrong,
                  f"{count} {master}, west column mirrored, east not"
                  if count and not wrong else f"{count} {master}, wrong: {', '.join(wrong[:4])}")

    check_chains(report, design, values, chains_path)
    check_layers(report, design, values, routing, "part")


def check_top(report, design, values, routing, chains_path):
    die = design.die
    check_utilization(report, design, values, "top")
    parts = sorted((design.component_box(name), name) for name, entry in design.components.items()
                   if entry["master"] == "vlrb_part")
    if [name for _, name in parts] != [f"u_part{q}" for q in range(4)]:
        raise InputError(f"{design.path}: expected u_part0 to u_part3 west to east, found "
                         f"{[name for _, name in parts]}")
    boxes = [box for box, _ in parts]

    # Channels
    gaps = [("west edge", boxes[0][0] - die[0])]
    gaps += [(f"u_part{q}-u_part{q + 1}", boxes[q + 1][0] - boxes[q][2]) for q in range(3)]
    gaps += [("east edge", die[2] - boxes[3][2])]
    gaps += [(f"u_part{q} north edge", die[3] - boxes[q][3]) for q in range(4)]
    wrong = [f"{where} {design.microns(gap):.2f}" for where, gap in gaps
             if gap < 0 or design.microns(gap) > CHANNEL_LIMIT]
    widest = max(design.microns(gap) for _, gap in gaps)
    report.expect("channels", not wrong, f"widest {widest:.2f} um, limit {CHANNEL_LIMIT}"
                  if not wrong else f"out of 0 to {CHANNEL_LIMIT} um: {', '.join(wrong)}")

    # Keep-outs
    lane_pins = design.macro_pin_boxes("u_part3", r"lane_.*")
    if not lane_pins:
        raise InputError("the partition's LEF has no lane_* pins")
    lane_east = max(box[2] for box in lane_pins)
    keep = [(boxes[3][2], boxes[3][1], die[2], die[3]),
            (lane_east + round(KEEP_OUT_MARGIN * design.units), boxes[3][3], die[2], die[3])]
    # The rows there keep their taps, which B0 would otherwise have to add.
    pins = [name for name in signal_pins(design) if any(overlaps(design.pin_box(name), box) for box in keep)]
    inside = [name for name, entry in design.components.items()
              if entry["master"] != "vlrb_part" and entry["at"] is not None
              and any(overlaps(design.component_box(name), box) for box in keep)]
    taps = [name for name in inside if design.lef["macros"].get(design.components[name]["master"], {})
            .get("class", "").startswith("CORE WELLTAP")]
    cells = [name for name in inside if name not in taps]
    report.expect("keep_out", not pins and not cells,
                  f"upper east edge and north channel east of x = {design.microns(keep[1][0]):.2f} um are free"
                  f" but for {len(taps)} taps"
                  if not pins and not cells else
                  f"{len(pins)} pins ({' '.join(pins[:4])}) and {len(cells)} cells ({' '.join(cells[:4])}) in the keep-out")

    # Pin sides
    def within(name, box):
        pin = design.pin_box(name)
        return box[0] <= pin[0] and pin[2] <= box[2]

    rules = [
        (r"rsp0_.*", "south", lambda name: within(name, boxes[1]), "under u_part1"),
        (r"rsp1_.*", "south", lambda name: within(name, boxes[2]), "under u_part2"),
        (r"lane(\d)_.*", "north", None, "above its partition"),
        (r"(disp_.*|lane_ready|pclk|presetn|apb_.*)", "west", None, ""),
        (r"clk", "south", lambda name: design.pin_box(name)[2] <= boxes[0][0], "at the southwest corner"),
        (r"rst_n", "south", None, ""),
        (r"(scan_in|scan_out)\[\d+\]|scan_en|test_mode", "south", None, ""),
    ]
    wrong = []
    for name in signal_pins(design):
        for pattern, side, where, text in rules:
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            good = design.pin_side(name) == side
            if pattern.startswith("lane(") and good:
                good = within(name, boxes[int(match.group(1))])
            elif where is not None and good:
                good = where(name)
            if not good:
                wrong.append(f"{name} ({design.pin_side(name)}, wanted {side} {text})".replace(" )", ")"))
            break
        else:
            wrong.append(f"{name} (no rule)")
    report.expect("pin_sides", not wrong, "rsp*, lane*, west group, clk and scan pins on their sides"
                  if not wrong else f"{len(wrong)} pins wrong: {', '.join(wrong[:4])}")

    # Skid pairs
    pairs = defaultdict(list)
    for name, entry in design.components.items():
        if entry["master"].startswith("fakeram7_"):
            key = re.sub(r"g_bank\\?\[[01]\\?\]", "g_bank", name)
            pairs[key].append((design.component_box(name), entry["orient"], name))
    wrong = []
    for key, members in sorted(pairs.items()):
        members.sort()
        if len(members) != 2:
            wrong.append(f"{key} has {len(members)} macros")
            continue
        (west, west_orient, west_name), (east, east_orient, _) = members
        if west_orient != "FN" or east_orient != "N" or west[2] > east[0]:
            wrong.append(f"{west_name.replace(chr(92), '')} {west_orient}/{east_orient}")
    report.expect("macro_orientation", pairs and not wrong,
                  f"{len(pairs)} skid pairs facing" if pairs and not wrong else
                  f"pairs not facing: {', '.join(wrong[:4]) or 'no skid macros'}")

    check_chains(report, design, values, chains_path)
    check_layers(report, design, values, routing, "top")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    report = Report()
    try:
        lef = read_lefs(options.lef)
        values, routing = read_settings(options.settings)
        design = Def(options.def_path, lef)
        if options.level == "part":
            check_part(report, design, values, routing, options.chains)
        else:
            check_top(report, design, values, routing, options.chains)
    except InputError as error:
        print(f"ERROR {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("ERROR the check stopped on an internal fault")
        return 3
    print(f"{options.level}: {report.failures} failed" if report.failures else f"{options.level}: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
