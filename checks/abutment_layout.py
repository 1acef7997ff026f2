#!/usr/bin/env python3
"""Two slices side by side, the east one a plain copy of the west one moved by the pitch."""

import argparse
import math
import re
import sys
import time
import traceback
from collections import defaultdict

CODEWORD_BITS = 512
SHOWN = 8
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SUPPLY_NETS = ("VDD", "VSS")
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')


class LayoutError(Exception):
    pass


def is_number(token):
    return bool(NUMBER.match(token))


def um(value, scale):
    return f"{value / scale:.3f}"


def touch(a, b):
    """Closed intersection of two (x0, y0, x1, y1) boxes, or None."""
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x0 > x1 or y0 > y1:
        return None
    return (x0, y0, x1, y1)


def meets(a, b):
    """Touch along an edge of some length, or overlap."""
    contact = touch(a, b)
    return contact is not None and (contact[2] > contact[0] or contact[3] > contact[1])


def distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def shifted(box, dx):
    return (box[0] + dx, box[1], box[2] + dx, box[3])


def covered(low, high, spans):
    """True where the closed spans cover [low, high]."""
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            break
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def merge_spans(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def polygon_boxes(points):
    """Split a rectilinear polygon into boxes, in horizontal slabs."""
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 != x1 and y0 != y1:
            raise LayoutError(f"polygon edge ({x0} {y0}) ({x1} {y1}) is not rectilinear")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def orient_point(x, y, orient):
    """A point turned about the origin, as DEF orients vias and pins."""
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    raise LayoutError(f"orientation {orient} is not supported here")


def orient_box(box, orient):
    x0, y0 = orient_point(box[0], box[1], orient)
    x1, y1 = orient_point(box[2], box[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# lef reading

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.obs = []


class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.sites = {}
        self.macros = {}


class LefReader:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.tokens = []
        for token in LEF_TOKEN.findall(text):
            if token.startswith("#"):
                continue
            if len(token) > 1 and token.endswith(";") and not token.startswith('"'):
                self.tokens.extend((token[:-1], ";"))
            else:
                self.tokens.append(token)
        self.pos = 0
        self.library = library

    def fail(self, message):
        raise LayoutError(f"{self.path}: {message} (token {self.pos})")

    def take(self):
        if self.pos >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.pos]
        self.pos += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.take()
            if token == "END" and self.pos < len(self.tokens) and self.tokens[self.pos] == name:
                self.pos += 1
                return

    def read(self):
        while self.pos < len(self.tokens):
            token = self.take()
            if token == "END":
                if self.take() != "LIBRARY":
                    self.fail("END outside a block")
                return
            if token == "UNITS":
                self.skip_block("UNITS")
            elif token == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS")
            elif token == "LAYER":
                self.read_layer(self.take())
            elif token == "VIA":
                self.read_via(self.take())
            elif token == "SITE":
                self.read_site(self.take())
            elif token == "MACRO":
                self.read_macro(self.take())
            elif token in ("VIARULE", "NONDEFAULTRULE", "ARRAY", "NOISETABLE", "CORRECTIONTABLE"):
                self.skip_block(self.take())
            elif token in ("SPACING", "IRDROP"):
                self.skip_block(token)
            elif token == "BEGINEXT":
                while self.take() != "ENDEXT":
                    pass
            else:
                self.pos -= 1
                self.statement()

    def read_layer(self, name):
        layer = {"type": None, "width": None, "pitch": None, "statements": [], "properties": []}
        while True:
            words = self.statement_or_end(name)
            if words is None:
                break
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH":
                layer["width"] = float(words[1])
            elif words[0] == "PITCH":
                layer["pitch"] = [float(word) for word in words[1:] if is_number(word)]
            elif words[0] == "PROPERTY":
                layer["properties"].append(words[1:])
            layer["statements"].append(words)
        if name not in self.library.layers:
            self.library.layer_order.append(name)
        self.library.layers[name] = layer

    def statement_or_end(self, name):
        if self.tokens[self.pos] == "END" and self.pos + 1 < len(self.tokens) and self.tokens[self.pos + 1] == name:
            self.pos += 2
            return None
        return self.statement()

    def read_via(self, name):
        if self.tokens[self.pos].upper() in ("DEFAULT", "GENERATED"):
            self.pos += 1
        shapes = []
        layer = None
        while True:
            words = self.statement_or_end(name)
            if words is None:
                break
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if is_number(word)][-4:]
                shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            elif words[0] == "POLYGON":
                numbers = [float(word) for word in words[1:] if is_number(word)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                shapes.extend((layer, box) for box in polygon_boxes(points))
            elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "ROWCOL"):
                self.fail(f"via {name}: generated vias in LEF are not supported")
        if not shapes:
            self.fail(f"via {name} has no shapes")
        self.library.vias[name] = shapes

    def read_site(self, name):
        while True:
            words = self.statement_or_end(name)
            if words is None:
                return
            if words and words[0] == "SIZE":
                self.library.sites[name] = (float(words[1]), float(words[3]))

    def read_geometry(self, vias):
        """PORT or OBS contents up to their END, as (layer, box) in microns."""
        shapes = []
        layer = None
        width = 0.0
        while True:
            if self.tokens[self.pos] == "END":
                self.pos += 1
                return shapes
            words = self.statement()
            if not words:
                continue
            keyword = words[0]
            if keyword == "LAYER":
                layer = words[1]
                width = 0.0
            elif keyword == "WIDTH":
                width = float(words[1])
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                if "ITERATE" in words:
                    self.fail("ITERATE geometry is not supported")
                body = words[1:]
                if body and body[0] == "MASK":
                    body = body[2:]
                if keyword == "VIA":
                    x, y, via = float(body[0]), float(body[1]), body[2]
                    if via not in vias:
                        self.fail(f"unknown via {via}")
                    shapes.extend((via_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                                  for via_layer, box in vias[via])
                    continue
                if layer is None:
                    self.fail(f"{keyword} before LAYER")
                numbers = [float(word) for word in body]
                if keyword == "RECT":
                    x0, y0, x1, y1 = numbers
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif keyword == "POLYGON":
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    shapes.extend((layer, box) for box in polygon_boxes(points))
                else:
                    half = width / 2
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        if x0 != x1 and y0 != y1:
                            self.fail("diagonal PATH")
                        shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half,
                                               max(x0, x1) + half, max(y0, y1) + half)))

    def read_macro(self, name):
        macro = Macro(name)
        while True:
            token = self.tokens[self.pos]
            if token == "END" and self.tokens[self.pos + 1] == name:
                self.pos += 2
                break
            if token == "PIN":
                self.pos += 1
                self.read_pin(macro, self.take())
            elif token == "OBS":
                self.pos += 1
                macro.obs.extend(self.read_geometry(self.library.vias))
            elif token == "DENSITY":
                self.pos += 1
                while self.take() != "END":
                    pass
            else:
                words = self.statement()
                if words and words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words and words[0] == "ORIGIN":
                    macro.origin = (float(words[1]), float(words[2]))
        if macro.size is None:
            self.fail(f"macro {name} has no SIZE")
        # shapes are given from the origin, boxes are kept from the lower left corner
        ox, oy = macro.origin
        if ox or oy:
            move = lambda shapes: [(layer, (b[0] + ox, b[1] + oy, b[2] + ox, b[3] + oy)) for layer, b in shapes]
            macro.obs = move(macro.obs)
            macro.pins = {pin: move(shapes) for pin, shapes in macro.pins.items()}
        self.library.macros[name] = macro

    def read_pin(self, macro, name):
        shapes = []
        use = "SIGNAL"
        while True:
            token = self.tokens[self.pos]
            if token == "END" and self.tokens[self.pos + 1] == name:
                self.pos += 2
                break
            if token == "PORT":
                self.pos += 1
                shapes.extend(self.read_geometry(self.library.vias))
            else:
                words = self.statement()
                if words and words[0] == "USE":
                    use = words[1]
        macro.pins[name] = shapes
        macro.uses[name] = use


def read_lefs(paths):
    library = Library()
    for path in paths:
        LefReader(path, library).read()
    return library


# spacing from the tech lef

def table_spacings(words):
    """Spacing values of a PARALLELRUNLENGTH, TWOWIDTHS or INFLUENCE table."""
    values = []
    if "PARALLELRUNLENGTH" in words:
        index = words.index("PARALLELRUNLENGTH") + 1
        while index < len(words) and words[index] != "WIDTH":
            index += 1
        while index < len(words):
            if words[index] != "WIDTH":
                raise LayoutError(f"spacing table row starts with {words[index]}")
            index += 2
            while index < len(words) and is_number(words[index]):
                values.append(float(words[index]))
                index += 1
        return values
    if "TWOWIDTHS" in words:
        index = words.index("TWOWIDTHS") + 1
        while index < len(words):
            if words[index] != "WIDTH":
                raise LayoutError(f"spacing table row starts with {words[index]}")
            index += 2
            if index < len(words) and words[index] == "PRL":
                index += 2
            while index < len(words) and is_number(words[index]):
                values.append(float(words[index]))
                index += 1
        return values
    if "INFLUENCE" in words:
        return [float(words[index + 1]) for index, word in enumerate(words) if word == "SPACING"]
    raise LayoutError(f"unknown spacing table {' '.join(words[:4])}")


def property_statements(text):
    return [statement.split() for statement in text.strip('"').split(";") if statement.split()]


def rule_spacings(name, layer):
    """(value, rule) pairs that are spacings, of SPACING, SPACINGTABLE and their LEF58 forms."""
    found = []
    for words in layer["statements"]:
        if words[0] == "SPACING":
            found.append((float(words[1]), "SPACING"))
        elif words[0] == "SPACINGTABLE":
            found.extend((value, "SPACINGTABLE") for value in table_spacings(words))
    for words in layer["properties"]:
        if len(words) < 2:
            continue
        if words[0] == "LEF58_SPACING":
            for statement in property_statements(words[1]):
                if statement[0] != "SPACING":
                    raise LayoutError(f"{name}: LEF58_SPACING statement {' '.join(statement[:3])}")
                found.append((float(statement[1]), "LEF58_SPACING"))
                for keyword in ("ENDTOEND", "WRONGDIRSPACING", "ENDPRLSPACING"):
                    if keyword in statement:
                        found.append((float(statement[statement.index(keyword) + 1]), f"LEF58_SPACING {keyword}"))
        elif words[0] == "LEF58_SPACINGTABLE":
            for statement in property_statements(words[1]):
                if statement[0] != "SPACINGTABLE":
                    raise LayoutError(f"{name}: LEF58_SPACINGTABLE statement {' '.join(statement[:3])}")
                if "CUTCLASS" in statement:
                    if "DEFAULT" in statement:
                        found.append((float(statement[statement.index("DEFAULT") + 1]), "LEF58_SPACINGTABLE DEFAULT"))
                    tail = statement[statement.index("CUTCLASS") + 1:]
                    found.extend((float(word), "LEF58_SPACINGTABLE") for word in tail if is_number(word))
                else:
                    found.extend((value, "LEF58_SPACINGTABLE") for value in table_spacings(statement))
    return found


def spacing_table(library):
    """Largest spacing of every routing layer and of the cut layers that give one."""
    table = {}
    for name in library.layer_order:
        layer = library.layers[name]
        if layer["type"] not in ("ROUTING", "CUT"):
            continue
        try:
            found = rule_spacings(name, layer)
        except (LayoutError, ValueError, IndexError) as error:
            if layer["type"] == "ROUTING":
                raise LayoutError(f"spacing of {name}: {error}")
            print(f"  {name:5s} cut rules not read ({error}), not checked")
            continue
        if not found:
            if layer["type"] == "ROUTING":
                raise LayoutError(f"routing layer {name} has no spacing rule")
            print(f"  {name:5s} no spacing rule, not checked")
            continue
        value, rule = max(found)
        table[name] = (value, rule)
    return table


# lef abstract across the seam

def abstract_part(args, failures):
    library = read_lefs([args.tech_lef, args.lef])
    macros = list(library.macros.values())
    if len(macros) != 1:
        raise LayoutError(f"{args.lef}: expected one macro, found {len(macros)}")
    macro = macros[0]
    scale = 1000
    snap = lambda value: round(value * scale * 2) / 2
    width, height = snap(macro.size[0]), snap(macro.size[1])
    pitch = snap(args.pitch_um)
    print(f"abstract {macro.name}: {um(width, scale)} x {um(height, scale)} um, east copy at +{um(pitch, scale)} um")

    pins = defaultdict(list)
    for pin, shapes in macro.pins.items():
        for layer, box in shapes:
            pins[pin].append((layer, tuple(snap(value) for value in box)))
    obs = [(layer, tuple(snap(value) for value in box)) for layer, box in macro.obs]
    supply = {pin for pin, use in macro.uses.items() if use in ("POWER", "GROUND")}
    if not obs:
        failures.append("abstract: no covers (OBS)")
    if not supply:
        failures.append("abstract: no supply pins")

    # pass pins
    east = {pin[len("pass_east_"):]: pins[pin] for pin in pins if pin.startswith("pass_east_")}
    west = {pin[len("pass_west_"):]: pins[pin] for pin in pins if pin.startswith("pass_west_")}
    bits = {f"data[{index}]" for index in range(CODEWORD_BITS)} | {"valid"}
    for side, found in (("pass_east", east), ("pass_west", west)):
        if set(found) != bits:
            missing, extra = sorted(bits - set(found)), sorted(set(found) - bits)
            failures.append(f"abstract: {side} pins {len(found)}, missing {missing[:SHOWN]}, extra {extra[:SHOWN]}")
    paired, layers_seen, depths = 0, set(), set()
    unpaired = []
    for bit in sorted(bits & set(east) & set(west)):
        west_copy = [(layer, box) for layer, box in east[bit] if box[2] == width]
        east_copy = [(layer, shifted(box, pitch)) for layer, box in west[bit] if box[0] == 0]
        problem = None
        if not west_copy or not east_copy:
            problem = "no shape on the edge"
        for mine, theirs in ((west_copy, east_copy), (east_copy, west_copy)):
            for layer, box in mine:
                layers_seen.add(layer)
                depths.add(box[2] - box[0])
                if not any(other_layer == layer and (other[1], other[3]) == (box[1], box[3]) and meets(box, other)
                           for other_layer, other in theirs):
                    problem = problem or (f"{layer} y {um(box[1], scale)}..{um(box[3], scale)} "
                                          f"x {um(box[0], scale)}..{um(box[2], scale)} meets no twin")
        if problem:
            unpaired.append((bit, problem))
        else:
            paired += 1
    print(f"  pass pins: {len(east)} east, {len(west)} west, {paired} pairs meet across the seam "
          f"(layers {', '.join(sorted(layers_seen))}, depth {', '.join(um(d, scale) for d in sorted(depths))} um)")
    if unpaired or paired != len(bits):
        failures.append(f"abstract: {len(unpaired)} pass pin pairs do not meet across the seam")
        for bit, problem in unpaired[:SHOWN]:
            failures.append(f"abstract: pass_east_{bit} / pass_west_{bit}: {problem}")

    # other signal pins on the outline and the seam
    seam = (min(width, pitch), max(width, pitch))
    stray = []
    for pin, shapes in pins.items():
        if pin in supply:
            continue
        for layer, box in shapes:
            if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
                stray.append(f"{pin} {layer} reaches beyond the outline")
            if box[0] <= 0 and not pin.startswith("pass_west_"):
                stray.append(f"{pin} {layer} touches the west edge")
            if box[2] >= width and not pin.startswith("pass_east_"):
                stray.append(f"{pin} {layer} touches the east edge")
            if box[2] >= seam[0] and not pin.startswith("pass_east_"):
                stray.append(f"{pin} {layer} of the west copy reaches the seam")
            if box[0] + pitch <= seam[1] and not pin.startswith("pass_west_"):
                stray.append(f"{pin} {layer} of the east copy reaches the seam")
    signal_count = sum(1 for pin in pins if pin not in supply)
    print(f"  signal pins: {signal_count}, {len(stray)} other than pass pins on the seam or outline")
    failures.extend(f"abstract: {line}" for line in stray[:SHOWN])
    if len(stray) > SHOWN:
        failures.append(f"abstract: {len(stray) - SHOWN} more signal pins on the seam or outline")

    # pins of both copies against each other
    shorts = []
    for pin, shapes in pins.items():
        for layer, box in shapes:
            if box[2] < width:
                continue
            for other_pin, other_shapes in pins.items():
                same = other_pin == pin or (pin.startswith("pass_east_") and other_pin == "pass_west_" + pin[10:])
                if same:
                    continue
                for other_layer, other in other_shapes:
                    if other_layer == layer and other[0] == 0 and touch(box, shifted(other, pitch)) is not None:
                        shorts.append(f"{pin} of the west copy touches {other_pin} of the east copy on {layer}")
    print(f"  pins of different nets touching across the seam: {len(shorts)}")
    failures.extend(f"abstract: {line}" for line in shorts[:SHOWN])

    # covers
    twin = lambda pin, to_east: (pin.replace("pass_west_", "pass_east_", 1) if to_east
                                 else pin.replace("pass_east_", "pass_west_", 1))
    beyond = [(layer, box) for layer, box in obs
              if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
    for layer, box in beyond[:SHOWN]:
        failures.append(f"abstract: cover {layer} {tuple(um(v, scale) for v in box)} reaches beyond the outline")
    covers_on = defaultdict(list)
    for layer, box in obs:
        covers_on[layer].append(box)
    pin_shapes_on = defaultdict(list)
    for pin, shapes in pins.items():
        for layer, box in shapes:
            pin_shapes_on[layer].append((pin, box))
    cover_hits, excused = [], defaultdict(int)
    # west copy covers against east copy pins, then east copy covers against west copy pins
    for cover_shift, pin_shift, to_east in ((0, pitch, True), (pitch, 0, False)):
        for layer, covers in covers_on.items():
            own_pins = pin_shapes_on.get(layer, [])
            for pin, pin_box in own_pins:
                placed_pin = shifted(pin_box, pin_shift)
                for cover in covers:
                    placed_cover = shifted(cover, cover_shift)
                    contact = touch(placed_cover, placed_pin)
                    if contact is None:
                        continue
                    # a cover drawn over its own copy's pin of the same net is that pin where it meets the twin
                    same = twin(pin, to_east) if pin.startswith(("pass_east_", "pass_west_")) else pin
                    backing = [shifted(box, cover_shift) for name, box in own_pins if name == same]
                    ok = False
                    if contact[0] == contact[2]:
                        ok = covered(contact[1], contact[3], [(b[1], b[3]) for b in backing
                                                              if b[0] <= contact[0] <= b[2]])
                    elif contact[1] == contact[3]:
                        ok = covered(contact[0], contact[2], [(b[0], b[2]) for b in backing
                                                              if b[1] <= contact[1] <= b[3]])
                    copy = "west" if cover_shift == 0 else "east"
                    if ok:
                        excused[(layer, pin, same)] += 1
                    else:
                        cover_hits.append(f"{copy} copy cover {layer} touches {pin} of the other copy "
                                          f"at x {um(contact[0], scale)}..{um(contact[2], scale)} "
                                          f"y {um(contact[1], scale)}..{um(contact[3], scale)}")
    for layer in sorted(covers_on):
        west_edge = [box for box in covers_on[layer] if box[2] == width]
        east_edge = [shifted(box, pitch) for box in covers_on[layer] if box[0] == 0]
        contacts = []
        for box in west_edge:
            for other in east_edge:
                contact = touch(box, other)
                if contact is None:
                    continue
                if contact[2] > contact[0] and contact[3] > contact[1]:
                    failures.append(f"abstract: covers {layer} of both copies overlap")
                contacts.append((contact[1], contact[3]))
        if contacts:
            spans = merge_spans(contacts)
            length = sum(end - start for start, end in spans)
            print(f"  covers {layer:5s} meet at the seam: {len(west_edge)} west-copy and {len(east_edge)} "
                  f"east-copy covers, {len(spans)} spans, {um(length, scale)} um of {um(height, scale)}")
    for (layer, pin, same), count in sorted(excused.items()):
        print(f"  covers {layer:5s} meet {pin} of the other copy {count}x, over their own {same} (same net)")
    print(f"  covers: {len(obs)}, {len(beyond)} beyond the outline, {len(cover_hits)} touch a pin of the other copy")
    failures.extend(f"abstract: {line}" for line in cover_hits[:SHOWN])
    if len(cover_hits) > SHOWN:
        failures.append(f"abstract: {len(cover_hits) - SHOWN} more covers touch pins of the other copy")

    # supply shapes on the seam
    reaching, joined, supply_faults = 0, 0, []
    for shapes_shift, other_shift, edge in ((0, pitch, "east"), (pitch, 0, "west")):
        for net in sorted(supply):
            for layer, box in pins[net]:
                if (edge == "east" and box[2] != width) or (edge == "west" and box[0] != 0):
                    continue
                reaching += 1
                placed = shifted(box, shapes_shift)
                partners = [(pin, shifted(other, other_shift)) for pin, other in pin_shapes_on[layer]]
                same = [other for pin, other in partners if pin == net and meets(placed, other)]
                foreign = [pin for pin, other in partners if pin != net and touch(placed, other) is not None]
                copy = "west" if shapes_shift == 0 else "east"
                where = f"{net} {layer} y {um(box[1], scale)}..{um(box[3], scale)} of the {copy} copy"
                if not same:
                    supply_faults.append(f"supply {where} meets no {net} of the other copy")
                if foreign:
                    supply_faults.append(f"supply {where} meets {', '.join(sorted(set(foreign)))}")
                if same and not foreign:
                    joined += 1
    print(f"  supply shapes on the seam: {reaching}, {joined} meet the same net only")
    failures.extend(f"abstract: {line}" for line in supply_faults[:SHOWN])
    if len(supply_faults) > SHOWN:
        failures.append(f"abstract: {len(supply_faults) - SHOWN} more supply shapes fail on the seam")

    # m9 strap pitch
    straps = {}
    for copy, shift in (("west", 0), ("east", pitch)):
        straps[copy] = sorted(((box[0] + box[2]) / 2 + shift, box[2] - box[0], net)
                              for net in supply for layer, box in pins[net]
                              if layer == "M9" and box[3] - box[1] > box[2] - box[0])
    inside = straps["west"]
    if len(inside) < 2:
        failures.append(f"abstract: {len(inside)} vertical M9 supply straps, a pitch needs two or more")
        return width, height
    gaps = sorted({b[0] - a[0] for a, b in zip(inside, inside[1:])})
    alternating = all(a[2] != b[2] for a, b in zip(inside, inside[1:]))
    print(f"  M9 straps: {len(inside)} per copy, width {', '.join(um(w, scale) for w in sorted({s[1] for s in inside}))} um, "
          f"centre spacing {', '.join(um(g, scale) for g in gaps)} um, "
          f"{'alternating ' + '/'.join(s[2] for s in inside[:2]) if alternating else 'not alternating'}")
    last, first = straps["west"][-2:], straps["east"][:2]
    print("  M9 straps at the seam: " + ", ".join(f"{net} {um(x, scale)}" for x, _, net in last + first)
          + f" um, seam gap {um(first[0][0] - last[-1][0], scale)} um")
    combined = sorted(straps["west"] + straps["east"])
    broken = []
    if len(gaps) != 1:
        broken.append("the straps of one copy are not evenly spaced")
    for a, b in zip(combined, combined[1:]):
        problems = []
        if len(gaps) == 1 and b[0] - a[0] != gaps[0]:
            problems.append(f"gap {um(b[0] - a[0], scale)} um")
        if alternating and a[2] == b[2]:
            problems.append(f"{a[2]} twice")
        if problems:
            broken.append(f"{' and '.join(problems)} between {a[2]} at {um(a[0], scale)} and {b[2]} at {um(b[0], scale)}")
    for line in broken[:SHOWN]:
        failures.append(f"abstract: M9 strap pitch breaks across the seam, {line}")
    return width, height


# def reading

def def_statements(path):
    """Statements of a DEF file as word lists, an END line being one of its own."""
    words = []
    with open(path) as handle:
        for line in handle:
            parts = re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split()
            if not parts or parts[0].startswith("#"):
                continue
            if parts[0] == "END" and not words:
                yield parts
                continue
            for token in parts:
                if token == ";":
                    yield words
                    words = []
                elif token.endswith(";") and not token.startswith('"'):
                    words.append(token[:-1])
                    yield words
                    words = []
                else:
                    words.append(token)
    if words:
        raise LayoutError(f"{path}: ends inside a statement ({' '.join(words[:4])})")


def skip_attribute(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def read_point(words, index, previous):
    """A ( x y [ext] ) group at index; returns the point, its extension and the next index."""
    if words[index] != "(":
        raise LayoutError(f"expected a point, found {words[index]}")
    x = previous[0] if words[index + 1] == "*" else float(words[index + 1])
    y = previous[1] if words[index + 2] == "*" else float(words[index + 2])
    if words[index + 3] == ")":
        return (x, y), None, index + 4
    if words[index + 4] != ")":
        raise LayoutError(f"point with {words[index + 1:index + 5]}")
    return (x, y), float(words[index + 3]), index + 5


class Layout:
    def __init__(self, path, library, spacing):
        self.path = path
        self.library = library
        self.spacing = spacing
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.near = {}
        self.connections = {}
        self.wildcards = {}
        self.pin_nets = defaultdict(set)
        self.west = []
        self.east = []
        self.unknown_masters = set()
        self.counts = defaultdict(int)
        self.read()

    def snap(self, value_um):
        return round(value_um * self.dbu * 2) / 2

    def add(self, layer, box, owner):
        window = self.windows.get(layer)
        if window is None:
            if layer not in self.library.layers:
                raise LayoutError(f"{self.path}: layer {layer} is not in the tech LEF")
            return
        if box[0] <= window:
            self.west.append((layer, box, owner))
        if box[2] >= self.width - window:
            self.east.append((layer, box, owner))

    def place_via(self, name, x, y, orient, owner):
        via = self.vias.get(name)
        if via is None:
            raise LayoutError(f"{self.path}: unknown via {name}")
        shapes, low, high, _ = via
        if orient == "N":
            if x + low > self.reach_west and x + high < self.reach_east:
                return
            for layer, box in shapes:
                self.add(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), owner)
            return
        for layer, box in shapes:
            turned = orient_box(box, orient)
            self.add(layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y), owner)

    def via_layers(self, name):
        return self.vias[name][3]

    def read(self):
        section = None
        for words in def_statements(self.path):
            if not words:
                continue
            keyword = words[0]
            if keyword == "END":
                section = None
                continue
            if section is None:
                if keyword == "UNITS":
                    self.dbu = int(words[3])
                    self.windows = {layer: self.snap(value) for layer, (value, _) in self.spacing.items()}
                    self.reach = max(self.windows.values())
                    self.tech_vias()
                elif keyword == "DIEAREA":
                    numbers = [float(word) for word in words[1:] if is_number(word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if len(xs) not in (2, 4):
                        raise LayoutError(f"{self.path}: DIEAREA is not a rectangle")
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                    self.width = self.die[2]
                    if self.die[0] != 0:
                        raise LayoutError(f"{self.path}: DIEAREA does not start at x = 0")
                    self.reach_west = self.reach
                    self.reach_east = self.width - self.reach
                elif keyword == "ROW":
                    self.read_row(words)
                elif keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"):
                    section = keyword
                    if self.dbu is None or self.die is None:
                        raise LayoutError(f"{self.path}: {keyword} before UNITS and DIEAREA")
                elif keyword in ("PROPERTYDEFINITIONS", "REGIONS", "BLOCKAGES", "GROUPS", "SCANCHAINS",
                                 "PINPROPERTIES", "SLOTS", "STYLES", "COMPONENTMASKSHIFT"):
                    section = "skip"
                continue
            if section == "skip" or keyword != "-":
                continue
            self.counts[section] += 1
            if section == "VIAS":
                self.read_via(words)
            elif section == "NONDEFAULTRULES":
                self.read_rule(words)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "SPECIALNETS":
                self.read_net(words, special=True)
            elif section == "NETS":
                self.read_net(words, special=False)
            elif section == "FILLS":
                self.read_fill(words)
        if self.dbu is None or self.die is None:
            raise LayoutError(f"{self.path}: no UNITS or DIEAREA")
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if not self.counts[section]:
                raise LayoutError(f"{self.path}: no {section}")

    def read_row(self, words):
        name, site, x, y, orient = words[1], words[2], float(words[3]), float(words[4]), words[5]
        count_x, count_y, step_x = 1, 1, 0.0
        if "DO" in words:
            index = words.index("DO")
            count_x, count_y = int(words[index + 1]), int(words[index + 3])
            if "STEP" in words:
                step_x = float(words[words.index("STEP") + 1])
        if count_y != 1:
            raise LayoutError(f"{self.path}: row {name} is vertical")
        if site not in self.library.sites:
            raise LayoutError(f"{self.path}: row {name} has site {site}, not in the cell LEFs")
        site_width = self.snap(self.library.sites[site][0])
        end = x + (count_x - 1) * step_x + site_width
        self.rows.append((name, site, x, y, orient, end, site_width))

    def read_via(self, words):
        name = words[1]
        shapes = []
        params = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise LayoutError(f"{self.path}: via {name}: {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                (x0, y0), _, index = read_point(words, index, (0, 0))
                (x1, y1), _, index = read_point(words, index, (0, 0))
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON":
                layer = words[index]
                index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    point, _, index = read_point(words, index, points[-1] if points else (0, 0))
                    points.append(point)
                shapes.extend((layer, box) for box in polygon_boxes(points))
            else:
                end = skip_attribute(words, index)
                params[keyword] = words[index:end]
                index = end
        if "VIARULE" in params:
            cut_x, cut_y = (float(v) for v in params["CUTSIZE"])
            bottom, cut, top = params["LAYERS"]
            space_x, space_y = (float(v) for v in params["CUTSPACING"])
            enclosure = [float(v) for v in params["ENCLOSURE"]]
            rows, cols = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
            origin = [float(v) for v in params.get("ORIGIN", ["0", "0"])]
            offset = [float(v) for v in params.get("OFFSET", ["0", "0", "0", "0"])]
            array_x = cols * cut_x + (cols - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            left, low = origin[0] - array_x / 2, origin[1] - array_y / 2
            # a PATTERN leaves some cuts out, so every cut is kept
            for row in range(rows):
                for col in range(cols):
                    x0 = left + col * (cut_x + space_x)
                    y0 = low + row * (cut_y + space_y)
                    shapes.append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
            for layer, enclose_x, enclose_y, move_x, move_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                shapes.append((layer, (left - enclose_x + move_x, low - enclose_y + move_y,
                                       left + array_x + enclose_x + move_x, low + array_y + enclose_y + move_y)))
        if not shapes:
            raise LayoutError(f"{self.path}: via {name} has no shapes")
        self.vias[name] = self.via_entry(shapes)

    def via_entry(self, shapes):
        low = min(box[0] for _, box in shapes)
        high = max(box[2] for _, box in shapes)
        metals = {layer for layer, _ in shapes if self.library.layers.get(layer, {}).get("type") == "ROUTING"}
        return shapes, low, high, metals

    def tech_vias(self):
        for name, shapes in self.library.vias.items():
            if name not in self.vias:
                self.vias[name] = self.via_entry([(layer, tuple(self.snap(v) for v in box)) for layer, box in shapes])

    def read_rule(self, words):
        name = words[1]
        layers = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                end = skip_attribute(words, index + 3)
                fields = words[index + 3:end]
                width = float(fields[fields.index("WIDTH") + 1])
                extension = float(fields[fields.index("WIREEXT") + 1]) if "WIREEXT" in fields else None
                layers[layer] = (width, extension)
                index = end
            else:
                index = skip_attribute(words, index + 1)
        self.rules[name] = layers

    def read_component(self, words):
        name, master = words[1], words[2]
        macro = self.library.macros.get(master)
        if macro is None:
            self.unknown_masters.add(master)
            return
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                break
        else:
            return
        x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
        width, height = self.snap(macro.size[0]), self.snap(macro.size[1])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x <= self.reach_west or x + width >= self.reach_east:
            if orient not in ("N", "S", "FN", "FS"):
                raise LayoutError(f"{self.path}: {name} near an edge in orientation {orient}, not supported")
            self.near[name] = (macro, x, y, orient, width, height)

    def read_pin(self, words):
        name = words[1]
        net = None
        ports = [[[], None]]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise LayoutError(f"{self.path}: pin {name}: {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword == "NET":
                net = words[index]
                index += 1
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword in ("LAYER", "POLYGON"):
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points = []
                while index < len(words) and words[index] == "(":
                    point, _, index = read_point(words, index, points[-1] if points else (0, 0))
                    points.append(point)
                if keyword == "LAYER":
                    (x0, y0), (x1, y1) = points
                    ports[-1][0].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                else:
                    ports[-1][0].extend((layer, box) for box in polygon_boxes(points))
            elif keyword == "VIA":
                via = words[index]
                index += 1
                if words[index] == "MASK":
                    index += 2
                (x, y), _, index = read_point(words, index, (0, 0))
                ports[-1][0].extend((layer, (b[0] + x, b[1] + y, b[2] + x, b[3] + y))
                                    for layer, b in self.vias[via][0])
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point, _, index = read_point(words, index, (0, 0))
                ports[-1][1] = (point, words[index])
                index += 1
            else:
                index = skip_attribute(words, index)
        if net is None:
            net = name
        self.pin_nets[name].add(net)
        for shapes, placement in ports:
            if not shapes:
                continue
            if placement is None:
                raise LayoutError(f"{self.path}: pin {name} has shapes but no placement")
            (x, y), orient = placement
            for layer, box in shapes:
                turned = orient_box(box, orient)
                self.add(layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y), ("net", net))

    def read_fill(self, words):
        if words[1] == "LAYER":
            layer = words[2]
            numbers = [float(word) for word in words[3:] if is_number(word)]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if "RECT" in words and len(points) == 2:
                (x0, y0), (x1, y1) = points
                boxes = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
            else:
                boxes = polygon_boxes(points)
            for box in boxes:
                self.counts["fill shapes"] += 1
                self.add(layer, box, ("fill", self.counts["fill shapes"]))
        elif words[1] == "VIA":
            raise LayoutError(f"{self.path}: via fills are not supported")

    def read_net(self, words, special):
        name = words[1]
        if name == "MUSTJOIN":
            return
        owner = ("net", name)
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            component, pin = words[index + 1], words[index + 2]
            if component == "PIN":
                self.pin_nets[pin].add(name)
            elif component == "*":
                self.wildcards[pin] = name
            elif component in self.near:
                self.connections[(component, pin)] = name
            index = close + 1
        rule = None
        if not special and "NONDEFAULTRULE" in words:
            rule = self.rules.get(words[words.index("NONDEFAULTRULE") + 1])
        while index < len(words):
            if words[index] != "+":
                raise LayoutError(f"{self.path}: net {name}: unexpected {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                index = self.route(words, index, owner, special, rule)
            elif keyword == "SUBNET":
                raise LayoutError(f"{self.path}: net {name}: SUBNET is not supported")
            elif special and keyword == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                (x0, y0), _, index = read_point(words, index, (0, 0))
                (x1, y1), _, index = read_point(words, index, (0, 0))
                self.add(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), owner)
            elif special and keyword == "POLYGON":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    point, _, index = read_point(words, index, points[-1] if points else (0, 0))
                    points.append(point)
                for box in polygon_boxes(points):
                    self.add(layer, box, owner)
            elif special and keyword == "VIA":
                via = words[index]
                index += 1
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    (x, y), _, index = read_point(words, index, (0, 0))
                    self.place_via(via, x, y, orient, owner)
            else:
                index = skip_attribute(words, index)

    def route(self, words, index, owner, special, rule):
        """Paths up to the next attribute; returns its index."""
        count = len(words)
        while True:
            layer = words[index]
            index += 1
            info = self.library.layers.get(layer)
            if info is None or info["width"] is None:
                raise LayoutError(f"{self.path}: {owner[1]}: routing on unknown layer {layer}")
            width = self.snap(info["width"])
            extension = None
            if special:
                width = float(words[index])
                index += 1
                while index + 1 < count and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] == "STYLE":
                        raise LayoutError(f"{self.path}: {owner[1]}: STYLE wires are not supported")
                    index += 3
            else:
                if words[index] == "TAPER":
                    index += 1
                elif words[index] == "TAPERRULE":
                    taper = self.rules.get(words[index + 1], {}).get(layer)
                    if taper:
                        width, extension = taper
                    index += 2
                elif rule and layer in rule:
                    width, extension = rule[layer]
                if words[index] == "STYLE":
                    raise LayoutError(f"{self.path}: {owner[1]}: STYLE wires are not supported")
            # special wires end flush with their points, regular ones run on by half the width
            default_extension = 0.0 if special else (width / 2 if extension is None else extension)
            point, point_extension = None, None
            while index < count:
                word = words[index]
                if word == "NEW" or word == "+":
                    break
                if word == "(":
                    new, new_extension, index = read_point(words, index, point or (0, 0))
                    if point is not None:
                        self.segment(layer, width, point, new,
                                     default_extension if point_extension is None else point_extension,
                                     default_extension if new_extension is None else new_extension, owner)
                    point, point_extension = new, new_extension
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (float(v) for v in words[index + 2:index + 6])
                    index += 7
                    self.add(layer, (point[0] + min(dx0, dx1), point[1] + min(dy0, dy1),
                                     point[0] + max(dx0, dx1), point[1] + max(dy0, dy1)), owner)
                elif word == "VIRTUAL":
                    point, _, index = read_point(words, index + 1, point or (0, 0))
                    point_extension = None
                else:
                    via = word
                    index += 1
                    orient = "N"
                    if index < count and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    if point is None:
                        raise LayoutError(f"{self.path}: {owner[1]}: via {via} without a point")
                    if index < count and words[index] == "DO":
                        repeat_x, repeat_y = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = float(words[index + 5]), float(words[index + 6])
                        index += 7
                    else:
                        repeat_x, repeat_y, step_x, step_y = 1, 1, 0.0, 0.0
                    for column in range(repeat_x):
                        for row in range(repeat_y):
                            self.place_via(via, point[0] + column * step_x, point[1] + row * step_y, orient, owner)
                    metals = self.via_layers(via)
                    if layer in metals and len(metals) == 2:
                        layer = (metals - {layer}).pop()
                        info = self.library.layers[layer]
                        if not special:
                            width = self.snap(info["width"])
                            if rule and layer in rule:
                                width = rule[layer][0]
                            default_extension = width / 2
                    point_extension = None
            if index >= count or words[index] == "+":
                return index
            index += 1

    def segment(self, layer, width, start, end, start_extension, end_extension, owner):
        half = width / 2
        (x0, y0), (x1, y1) = start, end
        if y0 == y1 and x0 == x1:
            box = (x0 - half, y0 - half, x0 + half, y0 + half)
        elif y0 == y1:
            if x0 > x1:
                (x0, start_extension), (x1, end_extension) = (x1, end_extension), (x0, start_extension)
            box = (x0 - start_extension, y0 - half, x1 + end_extension, y0 + half)
        elif x0 == x1:
            if y0 > y1:
                (y0, start_extension), (y1, end_extension) = (y1, end_extension), (y0, start_extension)
            box = (x0 - half, y0 - start_extension, x0 + half, y1 + end_extension)
        else:
            raise LayoutError(f"{self.path}: {owner[1]}: diagonal wire on {layer}")
        if box[0] > self.reach_west and box[2] < self.reach_east:
            return
        self.add(layer, box, owner)

    def cell_shapes(self):
        for name, (macro, x, y, orient, width, height) in self.near.items():
            def place(box):
                x0, y0, x1, y1 = (self.snap(v) for v in box)
                if orient in ("S", "FN"):
                    x0, x1 = width - x1, width - x0
                if orient in ("S", "FS"):
                    y0, y1 = height - y1, height - y0
                return (x + x0, y + y0, x + x1, y + y1)
            for pin, shapes in macro.pins.items():
                net = self.connections.get((name, pin), self.wildcards.get(pin))
                owner = ("net", net) if net else ("pin", name, pin)
                for layer, box in shapes:
                    self.add(layer, place(box), owner)
            for layer, box in macro.obs:
                self.add(layer, place(box), ("obs", name))


# layout across the seam

def layout_part(args, failures, abstract_size):
    library = read_lefs([args.tech_lef] + args.cell_lef)
    if not library.macros or not library.sites:
        raise LayoutError("the cell LEFs hold no macros or no sites")

    print("  largest spacing per layer (um), the reach looked at on each side of the seam:")
    spacing = spacing_table(library)
    for name in library.layer_order:
        if name in spacing:
            value, rule = spacing[name]
            print(f"    {name:5s} {value:6.3f}  {rule}")
    missing = [f"M{index}" for index in range(1, 10) if f"M{index}" not in spacing]
    if missing:
        raise LayoutError(f"no spacing for {', '.join(missing)}")

    layout = Layout(args.def_path, library, spacing)
    layout.cell_shapes()
    dbu = layout.dbu
    width = layout.width
    pitch = layout.snap(args.pitch_um)
    die_um = ((layout.die[2] - layout.die[0]) / dbu, (layout.die[3] - layout.die[1]) / dbu)
    print(f"layout {args.def_path}: die {die_um[0]:.3f} x {die_um[1]:.3f} um, {layout.counts['COMPONENTS']} components, "
          f"{layout.counts['NETS']} nets, {layout.counts['SPECIALNETS']} special nets, "
          f"{len(layout.near)} cells near the edges")
    if layout.unknown_masters:
        failures.append(f"layout: masters missing from the cell LEFs: {', '.join(sorted(layout.unknown_masters)[:SHOWN])}")
    if abstract_size and (abs(die_um[0] * 1000 - abstract_size[0]) > 0.5 or abs(die_um[1] * 1000 - abstract_size[1]) > 0.5):
        failures.append(f"layout: die {die_um[0]:.3f} x {die_um[1]:.3f} um differs from the abstract's outline")

    # nets across the seam
    bits = {"west": defaultdict(set), "east": defaultdict(set)}
    for pin, nets in layout.pin_nets.items():
        for prefix, side in (("pass_east_", "west"), ("pass_west_", "east")):
            if pin.startswith(prefix):
                for net in nets:
                    bits[side][net].add(pin[len(prefix):])

    def key(owner, copy):
        if owner[0] == "net":
            if owner[1] in SUPPLY_NETS:
                return owner[1]
            found = bits[copy].get(owner[1])
            if found:
                return ("pass",) + tuple(sorted(found))
        return (copy,) + owner

    west_copy = defaultdict(list)
    east_copy = defaultdict(list)
    for layer, box, owner in layout.east:
        west_copy[layer].append((box, key(owner, "west"), owner))
    for layer, box, owner in layout.west:
        east_copy[layer].append((shifted(box, pitch), key(owner, "east"), owner))
    if not west_copy or not east_copy:
        raise LayoutError("no shapes near the west or east edge")
    print("  shapes near the edges (east edge of the west copy / west edge of the east copy):")
    for layer in library.layer_order:
        if layer in west_copy or layer in east_copy:
            print(f"    {layer:5s} {len(west_copy[layer]):6d} / {len(east_copy[layer]):6d}")

    pairs, matched, violations = 0, set(), []
    for layer, shapes in west_copy.items():
        others = east_copy.get(layer)
        if not others:
            continue
        reach = layout.windows[layer]
        bucket = max(reach, dbu)
        grid = defaultdict(list)
        for entry in others:
            box = entry[0]
            for cell in range(int((box[1] - reach) // bucket), int((box[3] + reach) // bucket) + 1):
                grid[cell].append(entry)
        for box, mine, owner in shapes:
            seen = set()
            for cell in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                for entry in grid.get(cell, ()):
                    if id(entry) in seen:
                        continue
                    seen.add(id(entry))
                    other, theirs, other_owner = entry
                    if other[1] - box[3] >= reach or box[1] - other[3] >= reach:
                        continue
                    pairs += 1
                    gap = distance(box, other)
                    if mine == theirs:
                        if not isinstance(mine[0], str) or mine[0] not in ("west", "east"):
                            matched.add(mine)
                        continue
                    if gap < reach:
                        violations.append((layer, gap, reach, box, other, owner, other_owner))
    common = {k for k in (entry[1] for shapes in west_copy.values() for entry in shapes) if k[0] not in ("west", "east")}
    common &= {k for k in (entry[1] for shapes in east_copy.values() for entry in shapes) if k[0] not in ("west", "east")}
    print(f"  pairs within reach across the seam: {pairs}, nets on both sides: {len(common)} "
          f"({sum(1 for k in common if k[0] == 'pass')} pass bits, "
          f"{', '.join(sorted(k for k in common if isinstance(k, str)))}), {len(matched)} of them touching or near, "
          f"{len(violations)} spacing violations")
    describe = lambda owner: "/".join(str(part) for part in owner[1:])
    for layer, gap, reach, box, other, owner, other_owner in violations[:SHOWN]:
        failures.append(f"layout: {layer} {describe(owner)} (west copy, x {um(box[0], dbu)}..{um(box[2], dbu)} "
                        f"y {um(box[1], dbu)}..{um(box[3], dbu)}) and {describe(other_owner)} (east copy, "
                        f"x {um(other[0], dbu)}..{um(other[2], dbu)} y {um(other[1], dbu)}..{um(other[3], dbu)}) "
                        f"{um(gap, dbu)} um apart, {um(reach, dbu)} needed")
    if len(violations) > SHOWN:
        failures.append(f"layout: {len(violations) - SHOWN} more spacing violations across the seam")

    # rows across the seam
    if not layout.rows:
        raise LayoutError(f"{args.def_path}: no rows")
    westmost, eastmost = {}, {}
    for row in layout.rows:
        name, site, x, y, orient, end, site_width = row
        if x < width / 2 and (y not in westmost or x < westmost[y][2]):
            westmost[y] = row
        if end > width / 2 and (y not in eastmost or end > eastmost[y][5]):
            eastmost[y] = row
    site_widths = {row[6] for row in layout.rows}
    sites_across = width / min(site_widths)
    print(f"  rows: {len(layout.rows)}, {len(westmost)} reach the west half and {len(eastmost)} the east half, "
          f"die width {sites_across:g} sites of {um(min(site_widths), dbu)} um")
    if len(site_widths) != 1:
        failures.append(f"layout: rows of {len(site_widths)} site widths")
    if sites_across != int(sites_across):
        failures.append(f"layout: die width is {sites_across:g} sites")
    for y in sorted(set(westmost) ^ set(eastmost))[:SHOWN]:
        side = "west" if y in westmost else "east"
        failures.append(f"layout: row at y {um(y, dbu)} only on the {side} side")
    gaps = defaultdict(int)
    bad_rows = []
    for y in sorted(set(westmost) & set(eastmost)):
        west_row, east_row = westmost[y], eastmost[y]
        gap = pitch + west_row[2] - east_row[5]
        sites = gap / west_row[6]
        gaps[(gap, sites)] += 1
        if west_row[4] != east_row[4] or west_row[1] != east_row[1]:
            bad_rows.append(f"at y {um(y, dbu)}: {east_row[0]} {east_row[1]} {east_row[4]} meets "
                            f"{west_row[0]} {west_row[1]} {west_row[4]}")
        if gap < 0 or sites != int(sites):
            bad_rows.append(f"at y {um(y, dbu)}: gap {um(gap, dbu)} um = {sites:g} sites "
                            f"({east_row[0]} ends at {um(east_row[5], dbu)}, {west_row[0]} starts at "
                            f"{um(west_row[2] + pitch, dbu)})")
    for (gap, sites), count in sorted(gaps.items()):
        print(f"    edge gap {um(gap, dbu)} um = {sites:g} sites at {count} row heights")
    failures.extend(f"layout: row {line}" for line in bad_rows[:SHOWN])
    if len(bad_rows) > SHOWN:
        failures.append(f"layout: {len(bad_rows) - SHOWN} more rows break the site grid")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the slice's LEF abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True, help="cell or macro LEF, once per file")
    parser.add_argument("--pitch-um", type=float, default=233.28, help="where the east copy is placed")
    args = parser.parse_args()

    started = time.time()
    failures = []
    size = None
    try:
        print("== LEF abstract ==")
        size = abstract_part(args, failures)
        print("== layout ==")
        layout_part(args, failures, size)
    except Exception as error:
        traceback.print_exc(file=sys.stderr)
        failures.append(f"cannot check: {type(error).__name__}: {error}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"failures: {len(failures)}, run time {time.time() - started:.1f} s")
    if failures:
        print("check: FAIL")
        sys.exit(1)
    print("check: PASS")


if __name__ == "__main__":
    main()
