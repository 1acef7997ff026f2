"""Static drop by region and by layer, and a drop map of each supply net,
from the voltage files of flow/ir_map.tcl (or of sign-off's ir check)."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

SUPPLY_V = 0.7
NETS = ("VDD", "VSS")


def read_voltages(path, net):
    """instance -> (x, y, drop in volts); every row must parse"""
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            sys.exit(f"ir_report: {path} has no voltage table header")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"ir_report: {path}: unparsed row {row}")
            volts = float(row[5])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            drops[row[0]] = (float(row[3]), float(row[4]), drop)
    if not drops:
        sys.exit(f"ir_report: {path} holds no instance")
    return drops


def read_macros(def_path):
    """macro boxes in um from the DEF's components, with each master's size from its LEF"""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die = tuple(int(v) / units for v in die.groups())
    return units, die, [
        (name, master, int(x) / units, int(y) / units)
        for name, master, x, y in re.findall(r"- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text)
    ]


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def regions(macros, sizes):
    """named regions of the floorplan: the band over the table row, the engine
    channels between each pair of tables, the rest of the row, the lane columns"""
    tables = [(name, x, y, *sizes[master]) for name, master, x, y in macros if master == "fakeram_256x128"]
    if len(tables) != 8:
        sys.exit(f"ir_report: {len(tables)} count-table SRAMs in the DEF, not 8")
    row_low = min(t[2] for t in tables)
    row_high = max(t[2] + t[4] for t in tables)
    channels = []
    for name, x, y, width, height in tables:
        if ".u_shell_engine." in name:
            lane = re.search(r"g_shell\\?\[(\d+)", name).group(1)
            partner = [t for t in tables if f"g_inverse\\[{lane}\\]" in t[0] or f"g_inverse[{lane}]" in t[0]]
            channels.append((int(lane), x + width, partner[0][1]))
    return row_low, row_high, sorted(channels)


def region_of(x, y, row_low, row_high, channels):
    if y >= row_high:
        return "north band"
    if y < row_low:
        return "lane columns"
    for lane, low, high in channels:
        if low <= x <= high:
            return f"channel {lane}"
    return "row outside the channels"


def draw_map(drops, die, macros, sizes, limit_v, png, title_net):
    """the worst drop in each 1 um bin, from black (none) over blue and green to
    red at the limit and white above it; SRAMs in grey"""
    width, height = int(die[2] - die[0]) + 1, int(die[3] - die[1]) + 1
    worst = [[-1.0] * width for _ in range(height)]
    for x, y, drop in drops.values():
        column, row = int(x - die[0]), int(y - die[1])
        if drop > worst[row][column]:
            worst[row][column] = drop
    inside = [[False] * width for _ in range(height)]
    for _, master, mx, my in macros:
        mw, mh = sizes[master]
        for row in range(int(my), min(height, int(my + mh) + 1)):
            for column in range(int(mx), min(width, int(mx + mw) + 1)):
                inside[row][column] = True

    def colour(drop):
        share = drop / limit_v
        if share > 1.0:
            return (255, 255, 255)
        stops = [(0.0, (0, 0, 0)), (0.33, (0, 0, 200)), (0.66, (0, 190, 0)), (0.85, (230, 200, 0)), (1.0, (220, 0, 0))]
        for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
            if share <= high:
                t = (share - low) / (high - low)
                return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
        return stops[-1][1]

    scale = 3
    pixels = bytearray()
    for row in reversed(range(height)):
        line = bytearray()
        for column in range(width):
            drop = worst[row][column]
            if drop >= 0:
                rgb = colour(drop)
            elif inside[row][column]:
                rgb = (90, 90, 90)
            else:
                rgb = (0, 0, 0)
            line += bytes(rgb) * scale
        pixels += bytes(line) * scale
    ppm = Path(png).with_suffix(".ppm")
    ppm.write_bytes(f"P6 {width * scale} {height * scale} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", str(ppm), str(png)], check=True)
    ppm.unlink()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--case", action="append", required=True, help="NAME=DIR with NET.voltage.csv; the first is the layout as built")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", help="prefix of one PNG drop map per net, of the first case")
    args = parser.parse_args()

    units, die, macros = read_macros(args.def_path)
    sizes = macro_sizes(args.lef)
    missing = {master for _, master, _, _ in macros} - set(sizes)
    if missing or not macros:
        sys.exit(f"ir_report: no size for the macros {sorted(missing)}" if missing else "ir_report: no macro in the DEF")
    row_low, row_high, channels = regions(macros, sizes)

    cases = []
    for item in args.case:
        name, folder = item.split("=", 1)
        cases.append((name, {net: read_voltages(Path(folder) / f"{net}.voltage.csv", net) for net in NETS}))

    lines = []
    base_name, base = cases[0]
    lines.append(f"static drop in mV (supply {SUPPLY_V} V, limit {args.limit_pct}% = {SUPPLY_V * args.limit_pct * 10:.1f} mV)")
    lines.append("")
    lines.append("worst instance of each net, case " + base_name)
    worst_of = {}
    for net in NETS:
        name, (x, y, drop) = max(base[net].items(), key=lambda item: item[1][2])
        worst_of[net] = name
        lines.append(f"  {net}: {drop * 1e3:.2f} mV ({100 * drop / SUPPLY_V:.2f}%) at {name} ({x:.3f}, {y:.3f}), "
                     f"{region_of(x, y, row_low, row_high, channels)}")
    lines.append("")
    lines.append("by region, case " + base_name + ": worst / mean drop")
    names = ["north band"] + [f"channel {lane}" for lane, _, _ in channels] + ["row outside the channels", "lane columns"]
    lines.append(f"  {'region':28s}" + "".join(f"{net + ' worst':>11s}{net + ' mean':>10s}" for net in NETS))
    for region in names:
        cells = []
        for net in NETS:
            values = [d for x, y, d in base[net].values() if region_of(x, y, row_low, row_high, channels) == region]
            if not values:
                sys.exit(f"ir_report: no instance in region {region}")
            cells.append(f"{max(values) * 1e3:11.2f}{sum(values) / len(values) * 1e3:10.2f}")
        lines.append(f"  {region:28s}" + "".join(cells))
    if len(cases) > 1:
        lines.append("")
        lines.append("by layer: the drop at each net's worst instance with the named layers ideal, and the")
        lines.append("share that they carry (the difference to the case as built)")
        for name, case in cases:
            cells = []
            for net in NETS:
                if worst_of[net] not in case[net]:
                    sys.exit(f"ir_report: {worst_of[net]} missing from case {name}")
                drop = case[net][worst_of[net]][2]
                share = base[net][worst_of[net]][2] - drop
                cells.append(f"  {net} {drop * 1e3:6.2f} mV, carried {share * 1e3:6.2f}")
            lines.append(f"  {name:12s}" + "".join(cells))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.map:
        for net in NETS:
            draw_map(base[net], die, macros, sizes, SUPPLY_V * args.limit_pct / 100, f"{args.map}_{net}.png", net)


if __name__ == "__main__":
    main()
