#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.02
CHANNEL = 16.0
CHANNEL_SLACK = 0.5
# a macro may sit up to a tenth of a micron off an edge, to put its pins on tracks
EDGE_SLACK = 0.1
NORTH_BAND = 10.0
LANES = 4
CODEWORD_BITS = 512
# every codeword track has a free M6 track on each side
CODEWORD_SPACING = 2 * 0.064

SIDES = [
    (r"fec_", "north"),
    (r"dsp_|clk$|rst_n$|scan_", "south"),
    (r"pass_west_", "west"),
    (r"pass_east_", "east"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# lef: routing layers in order, via layers, macro classes and sizes

def read_lef(paths):
    layers, vias, macros, sites = [], {}, {}, {}
    for path in paths:
        block = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if block is None:
                    if key in ("PROPERTYDEFINITIONS", "UNITS"):
                        block = [key, key]
                    elif key in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE") and len(words) > 1:
                        block = [key, words[1]]
                        if key == "VIA":
                            vias[words[1]] = set()
                        elif key == "MACRO":
                            macros[words[1]] = {"class": "", "size": None}
                    continue
                kind, name = block
                if key == "END" and len(words) > 1 and words[1] == name:
                    block = None
                elif kind == "LAYER" and key == "TYPE" and words[1] == "ROUTING":
                    layers.append(name)
                elif kind == "VIA" and key == "LAYER":
                    vias[name].add(words[1])
                elif kind == "MACRO" and key == "CLASS":
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif kind == "MACRO" and key == "SIZE" and macros[name]["size"] is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif kind == "SITE" and key == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
    return layers, vias, macros, sites


# def: statements of each section, read as a stream

def def_statements(path):
    section = None
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None or not text:
                words = stripped.split()
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                                    "REGIONS", "BLOCKAGES", "GROUPS"):
                    section = words[0]
                    continue
            text.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(text)[:-1]
                text = []
                yield section, statement


def parse_def(path, route_names=None):
    design = {"units": 1000.0, "die": None, "rows": [], "components": [], "pins": [],
              "vias": {}, "wire_layers": {}, "routed_nets": 0}
    for section, statement in def_statements(path):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                       float(words[11]), float(words[12])))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1].replace("\\", ""), words[2]
            placed = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    placed = (word, float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"].append((name, master, placed))
        elif section == "PINS" and words[0] == "-":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            shapes = []
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    rect = [float(words[index + k]) for k in (3, 4, 7, 8)]
                    shapes.append((words[index + 1], rect))
                elif word in ("PLACED", "FIXED", "COVER"):
                    origin = (float(words[index + 2]), float(words[index + 3]))
                    for layer, rect in shapes:
                        pin["shapes"].append((layer, place_rect(rect, origin, words[index + 5])))
                    shapes = []
            design["pins"].append(pin)
        elif section == "VIAS" and words[0] == "-":
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word == "RECT":
                    layers.add(words[index + 1])
            design["vias"][words[1]] = layers
        elif section == "NETS" and route_names is not None and words[0] == "-":
            routed = False
            for word in words:
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    routed = True
                elif routed and (word in route_names or word in design["vias"]):
                    design["wire_layers"].setdefault(word, set()).add(words[1])
            design["routed_nets"] += routed
    return design


def place_rect(rect, origin, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def core_of(design, sites):
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + max(count_x - 1, 0) * step_x + width * design["units"])
        y1 = max(y1, y + max(count_y - 1, 0) * step_y + height * design["units"])
    return (x0, y0, x1, y1)


def cell_rect(design, macros, master, placed):
    width, height = macros[master]["size"]
    width, height = width * design["units"], height * design["units"]
    if placed[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (placed[1], placed[2], placed[1] + width, placed[2] + height)


def utilization(design, macros, sites):
    units = design["units"]
    core = core_of(design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    used = 0.0
    for name, master, placed in design["components"]:
        if macros[master]["class"] in ("CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST"):
            continue
        width, height = macros[master]["size"]
        used += width * height
    return used / core_area


def routing_settings(scripts):
    tops = []
    for path in scripts:
        with open(path) as script:
            for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+\{?(\w+)\s*-\s*(\w+)", script.read()):
                tops.append((os.path.basename(path), match.group(2)))
    return tops


def halo_of_flow(path):
    with open(path) as script:
        match = re.search(r"^\s*set\s+halo\s+([0-9.]+)", script.read(), re.M)
    if not match:
        raise RuntimeError(f"no 'set halo' in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, help="macro halo in um (default: flow/floorplan.tcl)")
    parser.add_argument("--flow-script", default="flow/floorplan.tcl")
    parser.add_argument("--limits", default="signoff/smd_slice.limits.toml")
    args = parser.parse_args()

    layers, lef_vias, macros, sites = read_lef(args.lef)
    halo = args.halo if args.halo is not None else halo_of_flow(args.flow_script)
    with open(args.limits, "rb") as limits:
        top_layer = tomllib.load(limits)["routing"]["top_layer"]
    top_index = layers.index(top_layer)

    design = parse_def(args.layout, set(layers) | set(lef_vias))
    units = design["units"]
    die = design["die"]
    core = core_of(design, sites)
    unknown = sorted({master for _, master, _ in design["components"] if master not in macros})
    if unknown:
        raise RuntimeError(f"masters without a LEF view: {' '.join(unknown[:5])}")

    # outline
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    aspect = width / height
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        fail(f"aspect ratio {aspect:.3f}, target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f} %")
    if width <= height:
        fail(f"die {width:.2f} x {height:.2f} um: long edges are not north and south")

    # starting utilization, from the floorplan
    floorplan = parse_def(args.floorplan_def)
    start = utilization(floorplan, macros, sites)
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at floorplan {100 * start:.1f} %, target {100 * UTILIZATION:.0f} +- "
             f"{100 * UTILIZATION_TOLERANCE:.0f} points")

    # macros: placed, inside the core, apart, R0 or MY
    blocks = {}
    cells = []
    for name, master, placed in design["components"]:
        if placed is None:
            if macros[master]["class"].startswith("BLOCK"):
                fail(f"macro {name} is not placed")
            continue
        rect = cell_rect(design, macros, master, placed)
        if macros[master]["class"].startswith("BLOCK"):
            blocks[name] = (master, placed[3], rect)
        else:
            cells.append((name, rect))
    if len(blocks) != 4 * LANES:
        fail(f"{len(blocks)} macros placed, expected {4 * LANES}")
    for name, (master, orient, rect) in blocks.items():
        if orient not in ("N", "FN"):
            fail(f"macro {name} has orientation {orient}, only N (R0) or FN (MY) allowed")
        if not inside(rect, core):
            fail(f"macro {name} lies outside the core")
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(blocks[first][2], blocks[second][2]):
                fail(f"macros {first} and {second} overlap")

    # keep-outs: no standard cell within the halo of a macro
    margin = halo * units
    zones = [(name, (r[0] - margin, r[1] - margin, r[2] + margin, r[3] + margin))
             for name, (_, _, r) in blocks.items()]
    intruders = 0
    for cell, rect in cells:
        for macro, zone in zones:
            if overlap(rect, zone):
                intruders += 1
                if intruders <= 10:
                    fail(f"cell {cell} lies within the {halo} um halo of {macro}")
    if intruders > 10:
        fail(f"{intruders} cells in all lie within a macro halo")

    # sram row, engine pairs and lane columns
    def macro(name):
        if name not in blocks:
            fail(f"no macro {name}")
        return blocks.get(name)

    row = None
    tables = [(n, b) for n, b in blocks.items() if b[0].startswith("fakeram_256x128")]
    if tables:
        bottoms = {b[2][1] for _, b in tables}
        tops = {b[2][3] for _, b in tables}
        if len(bottoms) != 1 or len(tops) != 1:
            fail("the count tables do not form one row")
        row = (min(bottoms), max(tops))
        if core[3] - row[1] < NORTH_BAND * units:
            fail(f"the SRAM row leaves {(core[3] - row[1]) / units:.2f} um at the north edge, "
                 f"less than {NORTH_BAND} um")
    for lane in range(LANES):
        shell = macro(f"g_shell[{lane}].u_shell_engine.u_table.u_macro")
        inverse = macro(f"g_inverse[{lane}].u_inverse_engine.u_table.u_macro")
        lookup = macro(f"g_inverse[{lane}].u_inverse_lane.u_table.u_macro")
        forward = macro(f"g_symbol[{lane}].u_symbol_lane.u_codebook.u_macro")
        if not (shell and inverse and lookup and forward):
            continue
        if shell[1] != "FN" or inverse[1] != "N":
            fail(f"pair {lane}: shell table {shell[1]} and inverse table {inverse[1]}, expected FN and N")
        channel = (inverse[2][0] - shell[2][2]) / units
        if not CHANNEL <= channel < CHANNEL + CHANNEL_SLACK:
            fail(f"pair {lane}: engine channel {channel:.3f} um wide, target {CHANNEL} um")
        if not (shell[2][2] <= lookup[2][0] and lookup[2][2] <= inverse[2][0]):
            fail(f"lane {lane}: inverse codebook is not under the channel")
        if abs(lookup[2][3] - shell[2][1]) > EDGE_SLACK * units:
            fail(f"lane {lane}: inverse codebook does not sit against the SRAM row")
        if abs(forward[2][1] - core[1]) > EDGE_SLACK * units:
            fail(f"lane {lane}: forward codebook does not sit on the south edge")
        if overlap((forward[2][0], 0, forward[2][2], 1), (lookup[2][0], 0, lookup[2][2], 1)):
            fail(f"lane {lane}: codebooks are stacked, not side by side in x")

    # pins: edge, layer, and the codeword bus within the row
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        if not pin["shapes"]:
            fail(f"pin {name} is not placed")
            continue
        want = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        for layer, rect in pin["shapes"]:
            if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
                fail(f"pin {name} reaches beyond the die, to ({rect[0] / units:.3f}, {rect[1] / units:.3f}) - "
                     f"({rect[2] / units:.3f}, {rect[3] / units:.3f}) um")
            edges = []
            if rect[1] <= die[1]:
                edges.append("south")
            if rect[3] >= die[3]:
                edges.append("north")
            if rect[0] <= die[0]:
                edges.append("west")
            if rect[2] >= die[2]:
                edges.append("east")
            if want is None:
                fail(f"pin {name} has no side in the specification")
            elif want not in edges:
                fail(f"pin {name} on {'/'.join(edges) or 'no edge'}, expected {want}")
            if layers.index(layer) > top_index:
                fail(f"pin {name} on {layer}, above {top_layer}")
            if name.startswith("pass_"):
                if layer != "M6":
                    fail(f"pin {name} on {layer}, expected M6")
                if row and not (rect[1] >= row[0] and rect[3] <= row[1]):
                    fail(f"pin {name} at y {rect[1] / units:.3f} um, outside the SRAM row "
                         f"({row[0] / units:.2f} to {row[1] / units:.2f} um)")

    # codeword pairs for abutment: each west pin meets its east twin on the
    # same layer and height, in bit order from the bottom with the valid on top
    shapes = {pin["name"]: pin["shapes"] for pin in design["pins"] if pin["name"].startswith("pass_")}
    bits = [f"data[{bit}]" for bit in range(CODEWORD_BITS)] + ["valid"]
    heights = []
    for bit in bits:
        west, east = shapes.get(f"pass_west_{bit}"), shapes.get(f"pass_east_{bit}")
        if not west or not east:
            fail(f"codeword bit {bit} lacks its west or east pin")
            continue
        (west_layer, west_rect), (east_layer, east_rect) = west[0], east[0]
        if west_layer != east_layer or (west_rect[1], west_rect[3]) != (east_rect[1], east_rect[3]):
            fail(f"codeword bit {bit}: west pin on {west_layer} at y {west_rect[1] / units:.3f} um, "
                 f"east pin on {east_layer} at y {east_rect[1] / units:.3f} um")
        heights.append((bit, west_rect[1]))
    for (lower, low_y), (upper, high_y) in zip(heights, heights[1:]):
        if high_y <= low_y:
            fail(f"codeword pins out of bit order: {upper} at y {high_y / units:.3f} um, "
                 f"not above {lower} at {low_y / units:.3f} um")
        elif high_y - low_y < CODEWORD_SPACING * units:
            fail(f"codeword pins {lower} and {upper} on adjacent tracks, {(high_y - low_y) / units:.3f} um apart")
    pairs = f"{len(heights)} codeword pin pairs"

    # signal routing no higher than the top layer
    above = {}
    for token, nets in design["wire_layers"].items():
        used = {token} if token in layers else design["vias"].get(token) or lef_vias.get(token) or set()
        for layer in used:
            if layer in layers and layers.index(layer) > top_index:
                for net in nets:
                    above.setdefault(net, set()).add(layer)
    for net in sorted(above)[:10]:
        fail(f"net {net} is routed on {' '.join(sorted(above[net]))}, above {top_layer}")
    if len(above) > 10:
        fail(f"{len(above)} nets in all are routed above {top_layer}")

    # the flow's signal layers, once it sets them
    settings = routing_settings(sorted(glob.glob(os.path.join(os.path.dirname(args.flow_script), "*.tcl"))))
    for script, layer in settings:
        if layer not in layers or layers.index(layer) > top_index:
            fail(f"{script} routes signals up to {layer}, above {top_layer}")

    routing = f"{design['routed_nets']} routed nets" if design["routed_nets"] else "no routing in the DEF"
    routing += ", signal layers set in the flow" if settings else ", no signal layers set in the flow yet"
    if failures:
        print(f"floorplan check: FAIL, {len(failures)} failures ({os.path.basename(args.layout)})")
        return 1
    print(f"floorplan check: PASS ({os.path.basename(args.layout)}: aspect {aspect:.3f}, "
          f"utilization {100 * start:.1f} % at floorplan, {len(blocks)} macros, halo {halo} um, {pairs}, "
          f"{routing})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: floorplan check could not run: {error}")
        print("floorplan check: FAIL")
        sys.exit(2)
