import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "smd_slice"
MACROS = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}
MACRO_ORIENTATIONS = {"N", "FN"}
CODEWORD_SLACK_UM = 1.0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    return figures


def read_pending(path):
    rows = []
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and fields[0].startswith(DESIGN + "-flow-"):
                rows.append((fields[0], fields[1] if len(fields) > 1 else ""))
    return rows


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for match in re.finditer(r"- (\S+) (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, status, x, y, orientation = match.groups()
        if master in MACROS:
            macros.append((name, master, status, float(x) / units, float(y) / units, orientation))

    regions = {name: [float(value) / units for value in box] for name, *box in
               re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          text[text.index("\nREGIONS"):text.index("END REGIONS")])} if "\nREGIONS" in text else {}

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";")[1:]:
        header = re.match(r"\s*- (\S+)", entry)
        if not header:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        lengths = {}
        segments = []
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+) ((?:\( [^)]*\) ?\w* ?)+)", entry):
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            previous = None
            for x, y in coordinates:
                if previous is not None:
                    x = previous[0] if x == "*" else x
                    y = previous[1] if y == "*" else y
                    step = abs(float(x) - float(previous[0])) + abs(float(y) - float(previous[1]))
                    lengths[layer] = lengths.get(layer, 0.0) + step / units
                    segments.append((layer, float(previous[0]) / units, float(previous[1]) / units,
                                     float(x) / units, float(y) / units))
                previous = (x, y)
        nets[header.group(1)] = (pins, lengths, "ROUTED" in entry, segments)
    return die, macros, nets, regions


def main():
    parser = argparse.ArgumentParser(description="bars of the routed layout, less signoff/pending")
    parser.add_argument("--stage", default="eco")
    parser.add_argument("--results", type=Path, default=Path("build/flow"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--def", dest="def_file", type=Path, help="the layout, if not in the stage's folder")
    parser.add_argument("--strays", type=Path, help="writes the codeword nets that run across off M6 to this file")
    args = parser.parse_args()

    found = []
    figures_file = args.results / "reports" / f"{args.stage}_figures.txt"
    def_file = args.def_file or args.results / args.stage / f"{DESIGN}.def"
    for path in (figures_file, def_file):
        if not path.exists():
            found.append(("missing", f"{path} is missing"))
    if found:
        return report(found, read_pending(args.pending))
    figures = read_figures(figures_file)

    def figure(key, item, message):
        if key not in figures:
            found.append((item, f"{key} is not in {figures_file.name}"))
        elif message(figures[key]):
            found.append((item, message(figures[key])))

    figure("unconstrained_endpoints", "unconstrained",
           lambda value: value > 0 and f"{value:.0f} unconstrained endpoints")
    figure("drc_markers", "drc", lambda value: value > 0 and f"{value:.0f} router DRC markers")
    figure("unrouted_nets", "unrouted", lambda value: value > 0 and f"{value:.0f} unrouted nets")
    figure("loose_supply_pins", "supply:pins",
           lambda value: value > 0 and f"{value:.0f} supply pins on no net")
    for net in ("VDD", "VSS"):
        figure(f"grid_{net}_failed", f"supply:{net}",
               lambda value, net=net: value > 0 and f"check_power_grid fails on {net}")
    for check in ("setup_slow", "hold_fast", "setup_fast", "hold_slow"):
        figure(f"{check}_wns_ps", check,
               lambda value, check=check: value < 0 and
               f"{check.replace('_', ' at ')} slack {value:.1f} ps "
               f"({figures.get(check + '_failing', 0):.0f} ends, {figures.get(check + '_tns_ps', 0):.1f} ps)")

    die, macros, nets, regions = read_def(def_file)

    # macros: count, status, orientation, die, grid and overlaps
    if len(macros) != 16:
        found.append(("macro:count", f"{len(macros)} SRAM macros, not 16"))
    boxes = []
    for name, master, status, x, y, orientation in macros:
        width, height = MACROS[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        item = f"macro:{name}"
        if status not in ("FIXED", "FIRM", "COVER"):
            found.append((item, f"{name} is {status}"))
        if orientation not in MACRO_ORIENTATIONS:
            found.append((item, f"{name} is turned {orientation}"))
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            found.append((item, f"{name} leaves the die"))
        if abs(x * 1000 - round(x * 1000)) > 1e-6 or abs(y * 1000 - round(y * 1000)) > 1e-6:
            found.append((item, f"{name} is off the manufacturing grid"))
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                found.append((item, f"{name} overlaps {other}"))
        boxes.append((name, box))

    # nets: every net of two pins or more has wires
    unrouted = [name for name, (pins, lengths, routed, segments) in nets.items() if len(pins) > 1 and not routed]
    if unrouted:
        found.append(("unrouted", f"{len(unrouted)} nets without wires in the DEF, such as {unrouted[0]}"))

    # codeword bus: each bit in two halves, stage 1 driver to its repeater in the
    # middle gap and repeater to stage 2 register, each of two pins, and between
    # the two columns on M6 alone
    codeword = [(name, pins, segments) for name, (pins, lengths, routed, segments) in nets.items()
                if any((re.match(r"u_pass_through\.g_slice\\\[\d+\\\]\.east_stage", instance) and pin == "D")
                       or (instance.startswith("codeword_repeater") and pin == "A")
                       for instance, pin in pins)]
    if len(codeword) != 1024:
        found.append(("codeword", f"{len(codeword)} codeword net halves, not 1024"))
    repeated = [name for name, pins, segments in codeword if len(pins) != 2]
    if repeated:
        found.append(("codeword", f"{len(repeated)} codeword net halves with more than two pins, such as {repeated[0]}"))
    if "pass_west" not in regions or "pass_east" not in regions:
        found.append(("codeword", "the DEF has no pass_west and pass_east regions"))
    else:
        west_edge = regions["pass_west"][2]
        east_edge = regions["pass_east"][0]
        across = {}
        climb = {}
        for name, pins, segments in codeword:
            for layer, x0, y0, x1, y1 in segments:
                # the part of each run that lies between the columns
                inside = min(max(x0, x1), east_edge) - max(min(x0, x1), west_edge)
                if y0 == y1 and layer != "M6" and inside > 0:
                    across[name] = across.get(name, 0.0) + inside
                if x0 == x1 and west_edge <= x0 <= east_edge:
                    climb[name] = climb.get(name, 0.0) + abs(y1 - y0)
        print(f"gate: {len(codeword)} codeword nets; between the columns {sum(across.values()):.1f} um run "
              f"across off M6, and tracks change over {sum(climb.values()):.0f} um, "
              f"{max(climb.values(), default=0.0):.1f} um at most in one net")
        strays = sorted((length, name) for name, length in across.items() if length > CODEWORD_SLACK_UM)
        if args.strays:
            args.strays.write_text("".join(f"{name}\n" for length, name in strays))
        if strays:
            found.append(("codeword", f"{len(strays)} codeword nets run across off M6 between the columns "
                                      f"for over {CODEWORD_SLACK_UM} um, up to {strays[-1][0]:.1f} um "
                                      f"({strays[-1][1]})"))

    return report(found, read_pending(args.pending))


def report(found, pending):
    failed = 0
    for item, message in found:
        key = f"{DESIGN}-flow-{item}"
        reasons = [reason for pattern, reason in pending if fnmatch.fnmatchcase(key, pattern)]
        if reasons:
            print(f"gate: pending  {key}: {message} ({reasons[0]})")
        else:
            print(f"gate: FAIL     {key}: {message}")
            failed += 1
    print(f"gate: {failed} failing, {len(found) - failed} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
