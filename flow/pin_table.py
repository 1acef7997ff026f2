"""Signal pin table of the integration notes, from a placed or routed DEF.

The table goes between the two marker comments of the document given with
--doc, or to standard output without it.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

START = ".. pin table start"
END = ".. pin table end"
EDGES = ("north", "east", "south", "west")
ROTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0)}


def read_pins(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin table: no PINS section")
    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            sys.exit(f"pin table: {name} has no placed shape")
        orient = place.group(3)
        if orient not in ROTATIONS:
            sys.exit(f"pin table: {name} has orientation {orient}")
        a, b, c, d = ROTATIONS[orient]
        x, y = int(place.group(1)), int(place.group(2))
        corners = [(int(shape.group(2)), int(shape.group(3))), (int(shape.group(4)), int(shape.group(5)))]
        xs = [x + a * dx + b * dy for dx, dy in corners]
        ys = [y + c * dx + d * dy for dx, dy in corners]
        box = (min(xs), min(ys), max(xs), max(ys))
        if box[1] == die[1]:
            edge = "south"
        elif box[3] == die[3]:
            edge = "north"
        elif box[0] == die[0]:
            edge = "west"
        elif box[2] == die[2]:
            edge = "east"
        else:
            sys.exit(f"pin table: {name} is on no edge of the die")
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        bit = re.search(r"\[(\d+)\]$", name)
        pins.append({
            "port": re.sub(r"\[\d+\]$", "", name),
            "bit": int(bit.group(1)) if bit else None,
            "layer": shape.group(1),
            "edge": edge,
            "along": along / units,
            "size": ((box[2] - box[0]) / units, (box[3] - box[1]) / units),
        })
    return pins, [value / units for value in die]


def bit_order(bits, edge):
    bits = sorted(bits, key=lambda pin: pin["along"])
    indices = [pin["bit"] for pin in bits]
    towards = {"north": "east", "south": "east", "east": "north", "west": "north"}[edge]
    away = {"east": "west", "north": "south"}[towards]
    if indices == sorted(indices):
        return f"bit 0 {away}most, rising {towards}ward"
    if indices == sorted(indices, reverse=True):
        return f"bit 0 {towards}most, rising {away}ward"
    return "mixed, as placed"


def table(pins):
    ports = defaultdict(list)
    for pin in pins:
        ports[pin["port"]].append(pin)
    rows = []
    for port, members in ports.items():
        edges = {pin["edge"] for pin in members}
        if len(edges) != 1:
            sys.exit(f"pin table: {port} lies on the {', '.join(sorted(edges))} edges")
        edge = edges.pop()
        axis = "x" if edge in ("north", "south") else "y"
        low = min(pin["along"] for pin in members)
        high = max(pin["along"] for pin in members)
        bits = [pin for pin in members if pin["bit"] is not None]
        if bits:
            name = f"{port}[{max(pin['bit'] for pin in bits)}:{min(pin['bit'] for pin in bits)}]"
            where = f"{axis} {low:.3f} to {high:.3f}"
            order = bit_order(bits, edge)
        else:
            name, where, order = port, f"{axis} {low:.3f}", ""
        layers = ", ".join(sorted({pin["layer"] for pin in members}))
        rows.append((EDGES.index(edge), low, [name, layers, edge, where, order]))
    rows = [row for _, _, row in sorted(rows)]

    heads = ["port", "layer", "edge", "position (um)", "bit order"]
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def notes(pins, die):
    sizes = defaultdict(set)
    for pin in pins:
        width, depth = pin["size"] if pin["edge"] in ("north", "south") else pin["size"][::-1]
        sizes[pin["layer"]].add((width, depth))
    shapes = "; ".join(f"{layer} {', '.join(f'{w:.3f} x {d:.3f}' for w, d in sorted(values))}"
                       for layer, values in sorted(sizes.items()))
    paragraphs = [f"The die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um with its origin at the south-west "
                  "corner. A position is the pin's centre along its edge. Pin shapes, width along the edge by depth "
                  f"into the die, in um: {shapes}."]

    # abutment of the codeword pairs
    west = {pin["bit"]: pin["along"] for pin in pins if pin["port"] == "pass_west_data"}
    east = {pin["bit"]: pin["along"] for pin in pins if pin["port"] == "pass_east_data"}
    if west and east:
        equal = sum(1 for bit, along in west.items() if bit in east and abs(east[bit] - along) < 1e-6)
        valid = [pin["along"] for pin in pins if pin["port"] in ("pass_west_valid", "pass_east_valid")]
        heights = "at equal" if len(valid) == 2 and abs(valid[0] - valid[1]) < 1e-6 else "at different"
        paragraphs.append(f"{equal} of {len(west)} codeword bits have their west and east pins at equal heights, "
                          f"and the valid pins are {heights} heights.")
    return "\n\n".join(paragraphs).split("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", help="reStructuredText file whose marked section is rewritten")
    args = parser.parse_args()

    pins, die = read_pins(Path(args.def_file).read_text())
    if not pins:
        sys.exit("pin table: no signal pins")
    body = notes(pins, die) + [""] + table(pins)
    if not args.doc:
        print("\n".join(body))
        return

    doc = Path(args.doc)
    text = doc.read_text()
    start = text.find(START)
    end = text.find(END)
    if start < 0 or end < start:
        sys.exit(f"pin table: no '{START}' and '{END}' comments in {doc}")
    head = text[:text.index("\n", start) + 1]
    doc.write_text(head + "\n" + "\n".join(body) + "\n\n" + text[end:])
    print(f"pin table: {len(pins)} pins in {doc}")


if __name__ == "__main__":
    main()
