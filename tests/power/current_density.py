#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply grid currents against the LEF's DC limits
# ============================================================================

import argparse
import bisect
import csv
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

POWER_SCALE = 1.25
LIMIT_SHARE = 0.70
WORST_COUNT = 10

# The solver loads a standard cell's whole current at one node of its
# supply pin, so a segment inside the pin's own fingers carries the current
# of every finger. Such segments are the cell's metal, which its library
# rates, and are listed but not held against the bound. Rails, straps, vias
# and the pins of macros are.
STANDARD_CELL_PREFIX = "sg13g2_"

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The kit states its DC limits for 11 years at 105 C. Black's equation at the
# same lifetime, with a current exponent of 2 and an activation energy of
# 0.9 eV (the upper end for aluminium lines, so the larger reduction), brings
# them to the check's 125 C.
LIMIT_CELSIUS = 105.0
CHECK_CELSIUS = 125.0
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5


def temperature_factor(limit_celsius, check_celsius):
    limit_kelvin = limit_celsius + 273.15
    check_kelvin = check_celsius + 273.15
    return math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1 / check_kelvin - 1 / limit_kelvin))



class CheckError(Exception):
    pass


# ============================================================================
# Technology LEF
# ============================================================================

class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.limit = None


def lef_statements(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line


def read_tech_lef(path):
    layers = []
    vias = {}
    block = None
    skipped = None
    for number, line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        if skipped is not None:
            if words[0] == "END" and len(words) >= 2 and words[1] == skipped:
                skipped = None
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block = ("LAYER", Layer(words[1], None))
            elif words[0] == "VIA" and len(words) >= 2 and ";" not in words:
                block = ("VIA", words[1], [], [None])
            elif words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) >= 2:
                skipped = words[1]
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                skipped = words[0]
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == (
                block[1].name if block[0] == "LAYER" else block[1]):
            if block[0] == "LAYER":
                layers.append(block[1])
            else:
                vias[block[1]] = block[2]
            block = None
            continue
        if block[0] == "LAYER":
            layer = block[1]
            if words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path}:{number}: DCCURRENTDENSITY of {layer.name} is not a single value")
                layer.limit = float(words[2])
        else:
            if words[0] == "LAYER":
                block[3][0] = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                block[2].append((block[3][0], values))
    return layers, vias


def limit_layers(layers):
    routing = [layer for layer in layers if layer.kind == "ROUTING"]
    if not routing:
        raise CheckError("the technology LEF has no routing layer")
    names = [layer.name for layer in layers]
    first = names.index(routing[0].name)
    last = names.index(routing[-1].name)
    checked = [layer for layer in layers[first:last + 1] if layer.kind in ("ROUTING", "CUT")]
    missing = [layer.name for layer in checked if layer.limit is None]
    if missing:
        raise CheckError("no DCCURRENTDENSITY in the technology LEF for " + ", ".join(missing))
    return checked


# ============================================================================
# Cell and macro LEFs
# ============================================================================

def read_macro_pins(paths, wanted):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        skipped = None
        for number, line in lef_statements(path):
            words = line.replace(";", " ; ").split()
            if skipped is not None:
                if words[:2] == ["END", skipped]:
                    skipped = None
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skipped = words[0]
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
                continue
            if pin is not None:
                if words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4:
                        raise CheckError(f"{path}:{number}: unread pin shape")
                    macro["pins"][pin].append((layer, [float(value) for value in values]))
                elif words[0] in ("POLYGON", "VIA"):
                    raise CheckError(f"{path}:{number}: pin {pin} of {macro['name']} has a {words[0]} shape")
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and words[1] in wanted:
                pin = words[1]
    return macros


# ============================================================================
# Routed DEF
# ============================================================================

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def turn(box, orient):
    turned = [ORIENTATIONS[orient](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(turned[0][0], turned[1][0]), min(turned[0][1], turned[1][1]),
            max(turned[0][0], turned[1][0]), max(turned[0][1], turned[1][1]))


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def def_statements(section):
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            yield tokens


def def_vias(text, scale, tech_vias):
    vias = {}
    for name, boxes in tech_vias.items():
        vias[name] = [(layer, tuple(values)) for layer, values in boxes]
    for tokens in def_statements(def_section(text, "VIAS")):
        if tokens[0] != "-":
            raise CheckError(f"unread via definition: {' '.join(tokens[:6])}")
        name = tokens[1]
        fields = defaultdict(list)
        key = None
        for token in tokens[2:]:
            if token == "+":
                key = None
            elif key is None:
                key = token
                fields[key].append([])
            elif token not in ("(", ")"):
                fields[key][-1].append(token)
        if "VIARULE" in fields:
            cut_x, cut_y = (int(value) / scale for value in fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = (int(value) / scale for value in fields["CUTSPACING"][0])
            enclosure = [int(value) / scale for value in fields["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
            origin = [int(value) / scale for value in fields["ORIGIN"][0]] if "ORIGIN" in fields else [0.0, 0.0]
            offset = [int(value) / scale for value in fields["OFFSET"][0]] if "OFFSET" in fields else [0.0] * 4
            if "PATTERN" in fields:
                raise CheckError(f"via {name} has a cut pattern, which is not read")
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            x0, y0 = origin[0] - width / 2, origin[1] - height / 2
            boxes = []
            for row in range(rows):
                for column in range(columns):
                    left = x0 + column * (cut_x + space_x)
                    low = y0 + row * (cut_y + space_y)
                    boxes.append((cut, (left, low, left + cut_x, low + cut_y)))
            for layer, (enc_x, enc_y), (off_x, off_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                boxes.append((layer, (x0 - enc_x + off_x, y0 - enc_y + off_y,
                                      x0 + width + enc_x + off_x, y0 + height + enc_y + off_y)))
            vias[name] = boxes
        elif "RECT" in fields:
            if "POLYGON" in fields:
                raise CheckError(f"via {name} has polygons, which are not read")
            boxes = []
            for values in fields["RECT"]:
                layer = values[0]
                x1, y1, x2, y2 = (int(value) / scale for value in values[-4:])
                boxes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            vias[name] = boxes
        else:
            raise CheckError(f"via {name} is neither generated nor drawn")
    return vias


class NetShapes:
    def __init__(self):
        self.metal = defaultdict(list)
        self.cell_pins = defaultdict(list)
        self.arrays = defaultdict(list)
        self.pin_names = set()
        self.instance_pins = []


class ViaArray:
    """The cuts of one placed via on one cut layer."""

    def __init__(self, boxes):
        self.cuts = len(boxes)
        self.box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))
        self.centre = ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)
        self.current = 0.0


def add_via(shapes, vias, layer_kinds, name, x, y):
    if name not in vias:
        raise CheckError(f"via {name} is not defined")
    cuts = defaultdict(list)
    for layer, box in vias[name]:
        placed = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
        kind = layer_kinds.get(layer)
        if kind == "ROUTING":
            shapes.metal[layer].append(placed)
        elif kind == "CUT":
            cuts[layer].append(placed)
        elif kind is None:
            raise CheckError(f"via {name} uses layer {layer}, which the technology LEF lacks")
    for layer, boxes in cuts.items():
        shapes.arrays[layer].append(ViaArray(boxes))


def wire_box(start, end, half_width, extensions):
    (x0, y0), (x1, y1) = start, end
    ext0, ext1 = extensions
    if y0 == y1:
        low, high = (x0 - ext0, x1 + ext1) if x0 <= x1 else (x1 - ext1, x0 + ext0)
        return (low, y0 - half_width, high, y0 + half_width)
    if x0 == x1:
        low, high = (y0 - ext0, y1 + ext1) if y0 <= y1 else (y1 - ext1, y0 + ext0)
        return (x0 - half_width, low, x0 + half_width, high)
    raise CheckError(f"diagonal supply wire from {start} to {end}")


def parse_special_net(tokens, scale, vias, layer_kinds, via_layers):
    shapes = NetShapes()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        instance, pin = tokens[index + 1], tokens[index + 2]
        if instance == "*":
            shapes.pin_names.add(pin)
        elif instance != "PIN":
            shapes.instance_pins.append((instance, pin))
        index = close + 1

    layer = None
    half_width = 0.0
    point = None
    extension = 0.0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index += 2
                layer, half_width = tokens[index], int(tokens[index + 1]) / scale / 2
                point = None
                index += 2
            elif keyword == "SHIELD":
                index += 3
                layer, half_width = tokens[index], int(tokens[index + 1]) / scale / 2
                point = None
                index += 2
            elif keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "VOLTAGE",
                             "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 3
            elif keyword == "RECT":
                values = [int(value) / scale for value in tokens[index + 3:index + 11] if value not in ("(", ")")]
                shapes.metal[tokens[index + 2]].append((min(values[0], values[2]), min(values[1], values[3]),
                                                        max(values[0], values[2]), max(values[1], values[3])))
                index += 11
            else:
                raise CheckError(f"unread special wiring keyword + {keyword}")
        elif token == "NEW":
            layer, half_width = tokens[index + 1], int(tokens[index + 2]) / scale / 2
            point = None
            index += 3
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0]) / scale
            y = point[1] if values[1] == "*" else int(values[1]) / scale
            ext = int(values[2]) / scale if len(values) > 2 else 0.0
            if point is not None and (x, y) != point and half_width > 0:
                shapes.metal[layer].append(wire_box(point, (x, y), half_width, (extension, ext)))
            point = (x, y)
            extension = ext
            index = close + 1
        elif token == "PROPERTY":
            break
        else:
            if point is None:
                raise CheckError(f"via {token} without a point")
            count = (1, 1)
            step = (0.0, 0.0)
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                if tokens[index] != "N":
                    raise CheckError(f"via {token} is rotated")
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                count = (int(tokens[index + 1]), int(tokens[index + 3]))
                step = (int(tokens[index + 5]) / scale, int(tokens[index + 6]) / scale)
                index += 7
            for column in range(count[0]):
                for row in range(count[1]):
                    add_via(shapes, vias, layer_kinds, token,
                            point[0] + column * step[0], point[1] + row * step[1])
            bottom, top = via_layers(token)
            layer = top if layer == bottom else bottom
    return shapes


def read_block_pins(text, scale, nets):
    pins = defaultdict(list)
    for tokens in def_statements(def_section(text, "PINS")):
        if tokens[0] != "-" or "NET" not in tokens:
            continue
        net = tokens[tokens.index("NET") + 1]
        if net not in nets:
            continue
        ports = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "PORT" or (tokens[index] == "LAYER" and not ports):
                ports.append({"boxes": [], "at": None})
            if tokens[index] == "LAYER":
                values = [int(value) / scale for value in tokens[index + 2:index + 10] if value not in ("(", ")")]
                if tokens[index + 2] == "MASK" or len(values) != 4:
                    raise CheckError(f"unread shape of pin {tokens[1]}")
                ports[-1]["boxes"].append((tokens[index + 1], values))
                index += 10
                continue
            if tokens[index] in ("POLYGON", "VIA"):
                raise CheckError(f"pin {tokens[1]} has a {tokens[index]} shape")
            if tokens[index] in ("FIXED", "PLACED", "COVER"):
                ports[-1]["at"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5])
                index += 6
                continue
            index += 1
        for port in ports:
            if port["at"] is None:
                raise CheckError(f"pin {tokens[1]} has an unplaced port")
            x, y, orient = port["at"]
            for layer, box in port["boxes"]:
                box = turn(box, orient)
                pins[net].append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    return pins


def read_def_text(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no distance units")
    return text, int(units.group(1))


def read_def(path, nets, tech_vias, layer_kinds, via_layers_of, macro_paths):
    text, scale = read_def_text(path)
    vias = def_vias(text, scale, tech_vias)

    def via_layers(name):
        return via_layers_of([layer for layer, _ in vias[name]])

    found = {}
    for tokens in def_statements(def_section(text, "SPECIALNETS")):
        if tokens[0] == "-" and tokens[1] in nets:
            found[tokens[1]] = parse_special_net(tokens, scale, vias, layer_kinds, via_layers)
    missing = [net for net in nets if net not in found]
    if missing:
        raise CheckError(f"{path} has no special wiring for " + ", ".join(missing))

    for net, boxes in read_block_pins(text, scale, found).items():
        for layer, box in boxes:
            found[net].metal[layer].append(box)

    # Instance pins
    wanted = set()
    for shapes in found.values():
        wanted |= shapes.pin_names | {pin for _, pin in shapes.instance_pins}
    macros = read_macro_pins(macro_paths, wanted)
    explicit = defaultdict(list)
    for net, shapes in found.items():
        for instance, pin in shapes.instance_pins:
            explicit[instance].append((net, pin))
    shared = [(net, pin) for net, shapes in found.items() for pin in shapes.pin_names]
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    unplaced = set()
    for statement in def_section(text, "COMPONENTS").split(";"):
        match = component.search(statement)
        if not match:
            words = statement.split()
            if words:
                unplaced.add(words[1] if len(words) > 1 else words[0])
            continue
        instance, master, x, y, orient = match.groups()
        connections = shared + explicit.get(instance, [])
        if not connections:
            continue
        if master not in macros:
            raise CheckError(f"no LEF given for {master} ({instance})")
        macro = macros[master]
        if macro["size"] is None:
            raise CheckError(f"the LEF of {master} gives no size")
        width, height = macro["size"]
        corner = turn((0.0, 0.0, width, height), orient)
        shift_x = int(x) / scale - corner[0]
        shift_y = int(y) / scale - corner[1]
        for net, pin in connections:
            for layer, box in macro["pins"].get(pin, []):
                box = (box[0] + macro["origin"][0], box[1] + macro["origin"][1],
                       box[2] + macro["origin"][0], box[3] + macro["origin"][1])
                box = turn(box, orient)
                placed = (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)
                found[net].metal[layer].append(placed)
                if master.startswith(STANDARD_CELL_PREFIX):
                    found[net].cell_pins[layer].append(placed)
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, for example {sorted(unplaced)[0]}")
    return found


# ============================================================================
# Wire widths
# ============================================================================

class Sections:
    """Merged spans of a set of boxes, in bands along one axis."""

    def __init__(self, spans):
        self.edges = sorted({value for span in spans for value in (span[0], span[1])})
        starts = defaultdict(list)
        for span in spans:
            starts[span[0]].append(span)
        active = []
        self.bands = []
        for low in self.edges[:-1]:
            active = [span for span in active if span[1] > low] + starts.get(low, [])
            merged = []
            for start, end in sorted((span[2], span[3]) for span in active):
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            self.bands.append(([span[0] for span in merged], merged))

    def extent(self, along, across, tolerance=1e-4):
        """Length of the merged span through a point, or None outside."""
        found = []
        position = bisect.bisect_left(self.edges, along - tolerance)
        for band in (position - 1, position):
            if band < 0 or band >= len(self.bands):
                continue
            if not self.edges[band] - tolerance <= along <= self.edges[band + 1] + tolerance:
                continue
            starts, spans = self.bands[band]
            slot = bisect.bisect_right(starts, across + tolerance) - 1
            if slot >= 0 and spans[slot][1] >= across - tolerance:
                found.append(spans[slot][1] - spans[slot][0])
        return min(found) if found else None


class LayerMetal:
    """The net's merged metal on one layer.

    A segment counts at the narrower of the metal's two extents through its
    midpoint, which along a wire is the analysis's own width. Across a rail
    the analysis uses slices of a few nanometres between offset pin shapes,
    and the rail's current that it sends through them is held against the
    rail's width instead."""

    def __init__(self, boxes):
        self.across_x = Sections([(box[0], box[2], box[1], box[3]) for box in boxes])
        self.across_y = Sections([(box[1], box[3], box[0], box[2]) for box in boxes])

    def width(self, segment):
        x0, y0, x1, y1 = segment
        for x, y in ((x0, y0), (x1, y1)):
            if self.across_x.extent(x, y) is None:
                return None
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        extents = [extent for extent in (self.across_x.extent(x, y), self.across_y.extent(y, x)) if extent is not None]
        return min(extents) if extents else None


class ArrayFinder:
    """Placed vias of one cut layer, found by a point in or near their cuts.

    The analysis gives each cut its own node pair and then merges nodes that
    lie closer than its node pitch, so a via segment stands for some cuts of
    one array, with its ends moved within that array's metal."""

    BUCKET = 20.0

    def __init__(self, arrays, tolerance):
        self.tolerance = tolerance
        self.buckets = defaultdict(list)
        for array in arrays:
            x0, y0, x1, y1 = self.grown(array.box)
            for column in range(self.slot(x0), self.slot(x1) + 1):
                for row in range(self.slot(y0), self.slot(y1) + 1):
                    self.buckets[(column, row)].append(array)

    def slot(self, value):
        return math.floor(value / self.BUCKET)

    def grown(self, box):
        return (box[0] - self.tolerance, box[1] - self.tolerance,
                box[2] + self.tolerance, box[3] + self.tolerance)

    def find(self, segment):
        x0, y0, x1, y1 = segment
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        found = {}
        for x, y in ((x0, y0), (x1, y1)):
            for array in self.buckets.get((self.slot(x), self.slot(y)), []):
                box = self.grown(array.box)
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    found[id(array)] = array
        if not found:
            return None
        return min(found.values(), key=lambda array: math.dist(array.centre, middle))


# ============================================================================
# Sign-off run
# ============================================================================

def read_currents(path, order, kinds, limited):
    wires = defaultdict(list)
    vias = defaultdict(list)
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                low, high = row[0], row[3]
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise CheckError(f"{path}:{number}: unread line {','.join(row)}")
            if not all(map(math.isfinite, (x0, y0, x1, y1, current))):
                raise CheckError(f"{path}:{number}: unread line {','.join(row)}")
            for name in (low, high):
                if name not in limited:
                    raise CheckError(f"{path}:{number}: layer {name} has no limit in the technology LEF")
                if kinds[name] != "ROUTING":
                    raise CheckError(f"{path}:{number}: a node on {name}, which is no routing layer")
            if low == high:
                wires[low].append(((x0, y0, x1, y1), abs(current)))
            else:
                if order[low] > order[high]:
                    low, high, x0, y0, x1, y1 = high, low, x1, y1, x0, y0
                vias[(low, high)].append(((x0, y0, x1, y1), abs(current)))
    if not wires and not vias:
        raise CheckError(f"{path} holds no segment")
    return wires, vias


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read {path}: {error}")
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise CheckError(f"{path}: the run has no ir check")
    if checks["ir"].get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{path}: the ir check ended {checks['ir'].get('status')}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError(f"{path}: the run has no power figure")
    return report


# ============================================================================
# Check
# ============================================================================

def check_inputs(report, paths):
    """A LEF that the run names among its inputs must be the file it read."""
    recorded = {}
    for name, digest in report.get("inputs", {}).items():
        recorded.setdefault(Path(name).name, set()).add(digest)
    for path in paths:
        if Path(path).name not in recorded:
            continue
        try:
            digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error.strerror}")
        if digest not in recorded[Path(path).name]:
            raise CheckError(f"{path} differs from the {Path(path).name} that the run read")


def check(arguments):
    run = Path(arguments.run)
    report = read_report(run)
    check_inputs(report, arguments.lef)
    tech_layers, tech_vias = read_tech_lef(arguments.tech_lef)
    checked = limit_layers(tech_layers)
    order = {layer.name: number for number, layer in enumerate(tech_layers)}
    limits = {layer.name: layer.limit for layer in checked}
    for item in arguments.limit:
        name, _, value = item.partition("=")
        if name not in limits:
            raise CheckError(f"--limit names {name}, which has no limit")
        limits[name] = float(value)
        print(f"note: the limit of {name} is set to {value} for this run")
    layer_kinds = {layer.name: layer.kind for layer in tech_layers}
    routing = [layer.name for layer in checked if layer.kind == "ROUTING"]

    def via_layers_of(names):
        metals = sorted((order[name], name) for name in names if layer_kinds.get(name) == "ROUTING")
        return metals[0][1], metals[-1][1]

    def cut_between(low, high):
        if routing.index(high) != routing.index(low) + 1:
            raise CheckError(f"a via segment joins {low} and {high}, which are not adjacent")
        between = [layer.name for layer in checked
                   if layer.kind == "CUT" and order[low] < order[layer.name] < order[high]]
        if len(between) != 1:
            raise CheckError(f"no single cut layer between {low} and {high}")
        return between[0]

    def_path = Path(arguments.def_file) if arguments.def_file else run / "layout" / "final.def"
    shapes = read_def(def_path, arguments.nets, tech_vias, layer_kinds, via_layers_of, arguments.lef)

    power = report["figures"]["power_mw"]
    factor = temperature_factor(LIMIT_CELSIUS, CHECK_CELSIUS)
    print(f"Workload power        {power:.2f} mW, checked at {POWER_SCALE:g} times, {POWER_SCALE * power:.2f} mW")
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if name in report["figures"]:
            print(f"{name:<21} {report['figures'][name]:.3f}")
    print(f"Limits                the LEF's DC limits at {LIMIT_CELSIUS:g} C times {factor:.3f} at {CHECK_CELSIUS:g} C")
    print(f"Bound                 {LIMIT_SHARE:.0%} of each limit at {CHECK_CELSIUS:g} C, wires by width, vias per cut")

    # Every item is (ratio, net, mA, limit mA, place, detail)
    items = defaultdict(list)
    cell_items = defaultdict(list)
    counts = defaultdict(int)
    failed = []
    unplaced = defaultdict(int)
    for net in arguments.nets:
        wires, vias = read_currents(run / "ir" / f"{net}.current.csv", order, layer_kinds, limits)
        net_shapes = shapes[net]
        for name in routing:
            segments = wires.get(name, [])
            if not segments:
                continue
            metal = LayerMetal(net_shapes.metal.get(name, []))
            pin_boxes = set(net_shapes.cell_pins.get(name, []))
            grid = LayerMetal([box for box in net_shapes.metal.get(name, []) if box not in pin_boxes])
            outside = 0
            for segment, current in segments:
                width = metal.width(segment)
                if width is None:
                    outside += 1
                    continue
                scaled = POWER_SCALE * current * 1e3
                limit = limits[name] * factor * width
                x, y = middle(segment)
                if grid.across_x.extent(x, y) is None:
                    cell_items[name].append((scaled / limit, net, scaled, limit, (x, y), f"width {width:.2f} um"))
                    continue
                items[name].append((scaled / limit, net, scaled, limit, (x, y), f"width {width:.2f} um"))
            counts[(net, name)] = len(segments)
            if outside:
                failed.append(f"{net} {name}: {outside} segments lie outside the net's shapes")

        # An array's current is taken as shared evenly by its cuts. A via
        # segment that lies in no placed via of the net counts as one cut.
        for (low, high), segments in sorted(vias.items(), key=lambda item: order[item[0][0]]):
            cut = cut_between(low, high)
            arrays = net_shapes.arrays.get(cut, [])
            finder = ArrayFinder(arrays, arguments.via_tolerance)
            limit = limits[cut] * factor
            for array in arrays:
                array.current = 0.0
            used = {}
            for segment, current in segments:
                array = finder.find(segment)
                if array is None:
                    unplaced[cut] += 1
                    scaled = POWER_SCALE * current * 1e3
                    items[cut].append((scaled / limit, net, scaled, limit, middle(segment), "one cut, no via found"))
                    continue
                array.current += current
                used[id(array)] = array
            for array in used.values():
                scaled = POWER_SCALE * array.current * 1e3 / array.cuts
                items[cut].append((scaled / limit, net, scaled, limit, array.centre, f"{array.cuts} cuts"))
            counts[(net, cut)] = len(segments)

    print()
    print(f"{'Net':<5} {'Layer':<10} {'Segments':>8} {'Worst mA':>9} {'Limit mA':>9} {'Ratio':>6}  Place")
    for net in arguments.nets:
        for layer in [layer.name for layer in checked]:
            found = [item for item in items.get(layer, []) if item[1] == net]
            if not found:
                continue
            worst = max(found)
            report_line(net, layer, counts[(net, layer)], worst)
    if unplaced:
        listed = ", ".join(f"{count} on {layer}" for layer, count in unplaced.items())
        print(f"note: via segments in no placed via of their net count as one cut: {listed}")
    for layer, found in sorted(cell_items.items()):
        ratio, net, scaled, limit, place, detail = max(found)
        print(f"note: {len(found)} {layer} segments lie in standard cells' own pin metal and are not held "
              f"against the bound; the worst, {net} {scaled:.4f} of {limit:.4f} mA ({ratio:.0%}) at "
              f"({place[0]:.2f}, {place[1]:.2f}) {detail}, carries its cell's whole current")

    print()
    print(f"Worst {arguments.worst} of each layer, in percent of the limit at {CHECK_CELSIUS:g} C")
    for layer in [layer.name for layer in checked]:
        if layer not in items:
            continue
        ranked = sorted(items[layer], reverse=True)[:arguments.worst]
        for rank, item in enumerate(ranked, 1):
            ratio, net, scaled, limit, place, detail = item
            print(f"{layer:<10} {rank:>2}  {net:<4} {100 * ratio:6.2f}  {scaled:9.4f} of {limit:9.4f} mA"
                  f"  ({place[0]:.2f}, {place[1]:.2f}) {detail}")
        over = [item for item in items[layer] if item[0] > LIMIT_SHARE]
        if over:
            ratio, net, scaled, limit, place, _ = max(over)
            failed.append(f"{layer}: {len(over)} items over, the worst {net} {scaled:.3f} mA at "
                          f"({place[0]:.2f}, {place[1]:.2f}), {ratio:.0%} of {limit:.3f} mA")

    print()
    for item in failed:
        print(f"over: {item}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def middle(segment):
    return ((segment[0] + segment[2]) / 2, (segment[1] + segment[3]) / 2)


def report_line(net, layer, count, worst):
    ratio, _, scaled, limit, place, detail = worst
    print(f"{net:<5} {layer:<10} {count:>8} {scaled:>9.4f} {limit:>9.4f} {ratio:>6.3f}"
          f"  ({place[0]:.2f}, {place[1]:.2f}) {detail}".rstrip())


def main():
    parser = argparse.ArgumentParser(description="Check supply grid currents of a sign-off run against the DC limits.")
    parser.add_argument("run", help="output folder of a sign-off run with its ir check")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF with supply pins")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: RUN/layout/final.def)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", action="append", default=[], metavar="LAYER=MA",
                        help="replace a layer's limit at the LEF's temperature, to see the check fail")
    parser.add_argument("--worst", type=int, default=WORST_COUNT, help="items listed for each layer")
    parser.add_argument("--via-tolerance", type=float, default=1.0,
                        help="distance in um from a via's cuts within which its segments are sought")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
