#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    "clock tree buffers", "clock nets", "clock gates", "registers", "combinational logic",
    "delay cells", "repair buffers", "port buffers", "codeword repeaters and drivers",
    "tie and spare cells", "SRAMs", "physical cells",
]
DELAY_CLASSES = ["scan links", "scan_in to SI", "input ports", "functional paths", "output ports", "SRAM inputs"]
STATED_SRAM_MW = {"fakeram_256x128": 1.4, "fakeram7_256x32": 0.5}
OPEN_DUTY = 0.95
TOLERANCE_W = 1e-6
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")


def fail(message):
    sys.exit(f"power_groups: {message}")


def plain(name):
    return name.replace("\\", "")


def read_file(path):
    try:
        with open(path) as channel:
            return channel.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in read_file(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[macro, pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_def(path):
    masters = {}
    ports = {}
    nets = {}
    uses = {}
    section = None
    statement = []
    for number, line in enumerate(read_file(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if not statement and words == ["END", section]:
            section = None
            continue
        statement += words
        if words[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 3:
            fail(f"{path}:{number}: unparsed {section} entry")
        name = plain(statement[1])
        if section == "COMPONENTS":
            masters[name] = statement[2]
        elif section == "PINS":
            fields = {statement[index + 1]: statement[index + 2]
                      for index in range(2, len(statement) - 2) if statement[index] == "+"}
            if "NET" not in fields or "DIRECTION" not in fields:
                fail(f"{path}:{number}: pin {name} without net or direction")
            ports[name] = (fields["DIRECTION"], plain(fields["NET"]))
        else:
            pins = []
            index = 2
            while statement[index] == "(":
                if statement[index + 3] != ")":
                    fail(f"{path}:{number}: unparsed connection of net {name}")
                pins.append((plain(statement[index + 1]), plain(statement[index + 2])))
                index += 4
            if statement[index] not in ("+", ";"):
                fail(f"{path}:{number}: unparsed net {name}")
            nets[name] = pins
            for index in range(index, len(statement) - 1):
                if statement[index] == "+" and statement[index + 1] == "USE":
                    uses[name] = statement[index + 2]
        statement = []
    if section or statement:
        fail(f"{path}: ends inside {section}")
    if not masters or not nets:
        fail(f"{path}: no components or nets")
    return masters, ports, nets, uses


def read_power(path):
    lines = read_file(path)
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not an instance power table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            row = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        if fields[0] in power:
            fail(f"{path}:{number}: {fields[0]} a second time")
        power[fields[0]] = row
    return power


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = None
    for number, line in enumerate(read_file(path), 1):
        match = pattern.match(line)
        if match and depth is None:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            continue
        # the loop at the end that applies the figures, and nothing after it
        if depth is None and line.startswith("foreach "):
            depth = 0
        elif depth is None or depth == 0 and line.strip():
            fail(f"{path}:{number}: unparsed line")
        depth += line.count("{") - line.count("}")
    if depth or not activity:
        fail(f"{path}: no activity, or unbalanced braces at the end")
    return activity


def read_leakage(path):
    leakage = {}
    notes = []
    header = False
    for number, line in enumerate(read_file(path), 1):
        if line.startswith("#"):
            notes.append(line[1:].strip())
            continue
        fields = line.split("\t")
        if not header:
            if fields != ["instance", "cell", "leakage_w"]:
                fail(f"{path}:{number}: no header line")
            header = True
            continue
        try:
            if len(fields) != 3:
                raise ValueError
            row = (fields[1], float(fields[2]))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        if fields[0] in leakage:
            fail(f"{path}:{number}: {fields[0]} a second time")
        leakage[fields[0]] = row
    if not leakage:
        fail(f"{path}: no instances")
    return leakage, notes


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--power", required=True, help="sign-off instances.tsv")
parser.add_argument("--activity", required=True, help="sign-off activity.tcl")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--leakage", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--clock", default="clk")
parser.add_argument("--stated-sram", action="store_true")
parser.add_argument("--out", required=True)
parser.add_argument("--figures", required=True)
args = parser.parse_args()

directions = read_lef(args.lef)
masters, ports, nets, uses = read_def(args.layout)
power = read_power(args.power)
activity = read_activity(args.activity)
corners = []
for item in args.leakage:
    corner, _, path = item.partition("=")
    if not corner or not path:
        fail(f"--leakage {item}: not CORNER=FILE")
    corners.append((corner, *read_leakage(path)))

# instances of the table against the layout
missing = sorted(set(masters) - set(power))
extra = sorted(set(power) - set(masters))
if missing or extra:
    fail(f"{len(missing)} layout instances not in the power table (first {missing[:3]}), "
         f"{len(extra)} table instances not in the layout (first {extra[:3]})")
for name, row in power.items():
    if row[0] != masters[name]:
        fail(f"{name} is {row[0]} in the power table and {masters[name]} in the layout")

# drivers and sinks
inputs = defaultdict(dict)
outputs = defaultdict(dict)
driver = {}
sinks = defaultdict(list)
for net, pins in nets.items():
    for inst, pin in pins:
        if inst == "PIN":
            if pin not in ports:
                fail(f"net {net} on unknown port {pin}")
            if ports[pin][0] == "INPUT":
                driver[net] = ("PIN", pin)
            else:
                sinks[net].append(("PIN", pin))
            continue
        if inst not in masters:
            fail(f"net {net} on unknown instance {inst}")
        direction = directions.get((masters[inst], pin))
        if direction is None:
            fail(f"no LEF direction for {masters[inst]} pin {pin}")
        if direction == "OUTPUT":
            if net in driver:
                fail(f"net {net} has two drivers")
            driver[net] = (inst, pin)
            outputs[inst][pin] = net
        else:
            sinks[net].append((inst, pin))
            inputs[inst][pin] = net

# clock nets, as marked or as traced from the clock port
if args.clock not in ports:
    fail(f"no clock port {args.clock}")
marked = {net for net, use in uses.items() if use == "CLOCK"}
gate_of = {}
stack = [(ports[args.clock][1], None)]
while stack:
    net, gate = stack.pop()
    if net in gate_of:
        continue
    gate_of[net] = gate
    for inst, pin in sinks[net]:
        master = masters.get(inst, "")
        if BUFFER.match(master):
            stack += [(output, gate) for output in outputs[inst].values()]
        elif master.startswith("ICG") and pin == "CLK":
            stack += [(output, inst) for output in outputs[inst].values()]
clock_nets = marked | set(gate_of)


def drives_clock(inst):
    return any(net in clock_nets for net in outputs[inst].values())


# codeword bus drivers
bus_drivers = set()
for inst in masters:
    if inst.startswith("codeword_repeater"):
        source = driver.get(inputs[inst].get("A"))
        if source and masters.get(source[0], "").startswith("INV"):
            bus_drivers.add(source[0])


# groups in the order of the size figures' classes
def group(inst):
    master = masters[inst]
    if master.startswith("fakeram"):
        return "SRAMs"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        return "physical cells"
    if inst.startswith("spare_") or master.startswith("TIE"):
        return "tie and spare cells"
    if BUFFER.match(master) and drives_clock(inst):
        return "clock tree buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if inst.startswith("hold") or master.startswith("HB"):
        return "delay cells"
    if re.match(r"^(input|output)[0-9]+$", inst):
        return "port buffers"
    if inst.startswith("codeword_repeater") or inst in bus_drivers:
        return "codeword repeaters and drivers"
    if REGISTER.match(master):
        return "registers"
    if re.match(r"^(_|u_|g_|remap|eco_)", inst):
        return "combinational logic"
    if BUFFER.match(master):
        return "repair buffers"
    fail(f"no group for {inst} ({master})")


group_of = {inst: group(inst) for inst in masters}

# power by group
# The switching of the tree buffers and clock gates is that of the clock nets
# they drive, so it is counted under the nets.
totals = {name: [0, 0.0, 0.0, 0.0] + [0.0] * len(corners) for name in GROUPS}
for inst, (master, internal, switching, leakage, total) in power.items():
    name = group_of[inst]
    row = totals[name]
    row[0] += 1
    row[1] += internal
    row[3] += leakage
    if name in ("clock tree buffers", "clock gates"):
        totals["clock nets"][2] += switching
        totals["clock nets"][0] += len(outputs[inst])
    else:
        row[2] += switching
for column, (corner, leakage, notes) in enumerate(corners, 4):
    missing = [inst for inst in masters if inst not in leakage and group_of[inst] != "physical cells"]
    extra = [inst for inst in leakage if inst not in masters]
    if missing or extra:
        fail(f"{corner}: {len(missing)} instances without leakage (first {missing[:3]}), "
             f"{len(extra)} not in the layout (first {extra[:3]})")
    for inst, (cell, value) in leakage.items():
        if cell != masters[inst]:
            fail(f"{corner}: {inst} is {cell}, not {masters[inst]}")
        totals[group_of[inst]][column] += value

# totals against the table's own sums
sums = [sum(row[index] for row in power.values()) for index in (1, 2, 3, 4)]
grouped = [sum(row[index] for row in totals.values()) for index in (1, 2, 3)]
grouped.append(sum(grouped))
for label, expected, found in zip(("internal", "switching", "leakage", "total"), sums, grouped):
    if abs(expected - found) > TOLERANCE_W:
        fail(f"{label}: groups sum to {found * 1e3:.4f} mW, the table to {expected * 1e3:.4f} mW")
for column, (corner, leakage, notes) in enumerate(corners, 4):
    expected = sum(value for cell, value in leakage.values())
    if abs(expected - sum(row[column] for row in totals.values())) > TOLERANCE_W:
        fail(f"{corner}: leakage by group does not add up to the file's {expected * 1e3:.4f} mW")


# delay cells by where their chain sits
# A chain is followed back to the cell that drives it and forward to the pins
# it reaches, and from there through logic up to registers and SRAMs. Scan
# links come first, then input ports, output ports and SRAM inputs.
def sequential(inst):
    return inst == "PIN" or SEQUENTIAL.match(masters[inst]) is not None


def from_input(net, memo):
    if net not in memo:
        memo[net] = False
        inst, pin = driver.get(net, ("", ""))
        if inst == "PIN":
            memo[net] = pin != args.clock
        elif inst and not sequential(inst):
            memo[net] = any(from_input(source, memo) for source in inputs[inst].values())
    return memo[net]


def reaches(net, target, memo):
    if net not in memo:
        memo[net] = False
        memo[net] = any(target(inst) or (not sequential(inst) and any(
            reaches(output, target, memo) for output in outputs[inst].values())) for inst, pin in sinks[net])
    return memo[net]


sys.setrecursionlimit(100000)
delay_cells = {inst for inst in masters if group_of[inst] == "delay cells"}
from_port = {}
to_output = {}
to_sram = {}
delay_class = {}
for inst in sorted(delay_cells):
    head = inst
    while driver.get(inputs[head].get("A"), ("",))[0] in delay_cells:
        head = driver[inputs[head]["A"]][0]
    ends = []
    stack = [inst]
    while stack:
        for net in outputs[stack.pop()].values():
            for sink in sinks[net]:
                if sink[0] in delay_cells:
                    stack.append(sink[0])
                else:
                    ends.append((net, sink))
    if any(sink[1] == "SI" and REGISTER.match(masters[sink[0]]) for net, sink in ends if sink[0] != "PIN"):
        delay_class[inst] = "scan_in to SI" if from_input(inputs[head].get("A"), from_port) else "scan links"
    elif from_input(inputs[head].get("A"), from_port):
        delay_class[inst] = "input ports"
    elif any(reaches(net, lambda cell: cell == "PIN", to_output) for net, sink in ends):
        delay_class[inst] = "output ports"
    elif any(reaches(net, lambda cell: masters.get(cell, "").startswith("fakeram"), to_sram) for net, sink in ends):
        delay_class[inst] = "SRAM inputs"
    else:
        delay_class[inst] = "functional paths"

# clock tree buffers by master, leaves driving register or SRAM clocks
tree = defaultdict(lambda: [0, 0])
for inst in masters:
    if group_of[inst] != "clock tree buffers":
        continue
    leaf = any(sink[0] != "PIN" and sink[1] in ("CLK", "clk") and SEQUENTIAL.match(masters[sink[0]])
               and not masters[sink[0]].startswith("ICG")
               for net in outputs[inst].values() for sink in sinks[net])
    tree[masters[inst]][0 if leaf else 1] += 1


def pin_activity(inst, pin):
    key = f"{inst}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


# registers under each clock gate
gated = defaultdict(list)
untraced = []
for inst in masters:
    if group_of[inst] != "registers":
        continue
    net = inputs[inst].get("CLK")
    if net not in gate_of:
        untraced.append(inst)
    else:
        gated[gate_of[net]].append(inst)
gates = []
for inst in sorted(masters):
    if group_of[inst] == "clock gates":
        registers = gated.get(inst, [])
        gates.append((inst, pin_activity(inst, "ENA")[1], pin_activity(inst, "GCLK")[0], len(registers),
                      sum(power[register][4] for register in registers)))
open_gates = [gate for gate in gates if gate[1] > OPEN_DUTY]
ungated = gated.get(None, [])
ungated_units = defaultdict(lambda: [0, 0.0])
for inst in ungated:
    unit = ungated_units[re.sub(r"\[\d+\]$", "[*]", inst.split(".")[0])]
    unit[0] += 1
    unit[1] += power[inst][4]

srams = []
for inst in sorted(masters):
    if group_of[inst] == "SRAMs":
        master, internal, switching, leakage, total = power[inst]
        srams.append((inst, master, pin_activity(inst, "clk")[0], pin_activity(inst, "ce_in")[1],
                      internal, switching, leakage, total))

# report
lines = []
figures = []
mw = 1e3
corner_names = [corner for corner, leakage, notes in corners]
lines.append(f"Power by group at the sign-off corner, from {args.power}")
lines.append("")
lines.append(f"{'group':32}{'cells':>7}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}"
             + "".join(f"{'leak ' + corner:>11}" for corner in corner_names))
lines.append(f"{'':32}{'':>7}{'mW':>11}{'mW':>11}{'mW':>10}{'mW':>10}" + f"{'mW':>11}" * len(corners))
for name in GROUPS + ["total"]:
    row = totals[name] if name != "total" else \
        [sum(values[index] for values in totals.values()) for index in range(4 + len(corners))]
    if name == "total":
        row[0] -= totals["clock nets"][0]
    total = row[1] + row[2] + row[3]
    lines.append(f"{name:32}{row[0]:7d}{row[1] * mw:11.3f}{row[2] * mw:11.3f}{row[3] * mw:10.3f}{total * mw:10.3f}"
                 + "".join(f"{value * mw:11.4f}" for value in row[4:]))
    key = "block" if name == "total" else name.replace(" ", "_")
    figures.append(f"{key}_{'nets' if name == 'clock nets' else 'cells'} {row[0]}")
    for label, value in zip(("internal", "switching", "leakage", "total"), row[1:4] + [total]):
        figures.append(f"{key}_{label}_mw {value * mw:.4f}")
    for corner, value in zip(corner_names, row[4:]):
        figures.append(f"{key}_leakage_{corner}_mw {value * mw:.4f}")
lines.append("")
lines.append(f"The clock nets' count is of nets. Their switching is that of the {totals['clock tree buffers'][0]} tree "
             f"buffers and {totals['clock gates'][0]} clock gates that drive them,")
lines.append(f"which keep only their internal and leakage power. Clock nets: {len(clock_nets)}, "
             f"{len(marked)} marked in the layout, {len(gate_of)} traced from {args.clock}, "
             f"{len(marked & set(gate_of))} both.")
lines.append(f"Totals agree with the table's sums within {TOLERANCE_W * 1e6:.0f} uW: internal {sums[0] * mw:.3f}, "
             f"switching {sums[1] * mw:.3f}, leakage {sums[2] * mw:.3f}, total {sums[3] * mw:.3f} mW.")
for corner, leakage, notes in corners:
    for note in notes:
        lines.append(f"Leakage {corner}: {note}.")
if args.stated_sram:
    stated = 0.0
    for inst, master, *rest in srams:
        if master not in STATED_SRAM_MW:
            fail(f"no stated power for {master}")
        stated += STATED_SRAM_MW[master]
    block = sum(row[1] + row[2] + row[3] for name, row in totals.items() if name != "SRAMs") * mw + stated
    lines.append(f"Block power with the SRAMs at the requirements' figures: {block:.2f} mW "
                 f"(SRAMs {stated:.1f} mW: " + ", ".join(f"{master} {value} mW" for master, value in STATED_SRAM_MW.items())
                 + ")")
    figures.append(f"block_stated_sram_mw {block:.4f}")

lines += ["", "Delay cells by where their chain sits", "", f"{'class':24}{'cells':>7}"]
for name in DELAY_CLASSES:
    count = sum(1 for value in delay_class.values() if value == name)
    lines.append(f"{name:24}{count:7d}")
    figures.append(f"delay_{name.replace(' ', '_')} {count}")
lines.append(f"{'total':24}{len(delay_class):7d}")

lines += ["", "Clock tree buffers by master", "", f"{'master':24}{'leaf':>7}{'upper':>7}{'total':>7}"]
for master in sorted(tree):
    leaf, upper = tree[master]
    lines.append(f"{master:24}{leaf:7d}{upper:7d}{leaf + upper:7d}")
    figures += [f"clock_tree_leaf:{master} {leaf}", f"clock_tree_upper:{master} {upper}"]
lines.append(f"{'total':24}{sum(value[0] for value in tree.values()):7d}"
             f"{sum(value[1] for value in tree.values()):7d}{sum(sum(value) for value in tree.values()):7d}")

lines += ["", f"Clock gates: enable duty, gated clock rate, and the registers each one clocks (open: duty above {OPEN_DUTY})",
          "", f"{'gate':64}{'duty':>7}{'GCLK /s':>11}{'regs':>6}{'reg mW':>9}"]
for inst, duty, rate, count, total in gates:
    lines.append(f"{inst:64}{duty:7.3f}{rate:11.3e}{count:6d}{total * mw:9.4f}" + ("  open" if duty > OPEN_DUTY else ""))
    figures += [f"gate_duty:{inst} {duty:.4f}", f"gate_gclk_per_s:{inst} {rate:.4e}",
                f"gate_registers:{inst} {count}", f"gate_registers_mw:{inst} {total * mw:.4f}"]
lines.append("")
lines.append(f"Open gates: {len(open_gates)} of {len(gates)}, clocking {sum(gate[3] for gate in open_gates)} registers "
             f"of {sum(gate[4] for gate in open_gates) * mw:.3f} mW.")
for inst, duty, rate, count, total in open_gates:
    lines.append(f"  {inst} duty {duty:.3f}, {count} registers")
lines.append(f"Ungated registers, clocked from the tree with no clock gate: {len(ungated)}, "
             f"{sum(power[inst][4] for inst in ungated) * mw:.3f} mW.")
for unit in sorted(ungated_units):
    lines.append(f"  {unit:40}{ungated_units[unit][0]:6d}{ungated_units[unit][1] * mw:9.3f} mW")
lines.append(f"Registers on no traced clock net: {len(untraced)}.")
figures += [f"clock_gates_open {len(open_gates)}", f"registers_ungated {len(ungated)}",
            f"registers_ungated_mw {sum(power[inst][4] for inst in ungated) * mw:.4f}",
            f"registers_untraced {len(untraced)}"]

lines += ["", "SRAMs", "", f"{'instance':48}{'master':18}{'clk /s':>11}{'ce_in':>7}{'internal':>10}{'switching':>10}"
          f"{'leakage':>9}{'total':>8}", f"{'':48}{'':18}{'':>11}{'duty':>7}{'mW':>10}{'mW':>10}{'mW':>9}{'mW':>8}"]
for inst, master, rate, duty, internal, switching, leakage, total in srams:
    lines.append(f"{inst:48}{master:18}{rate:11.3e}{duty:7.3f}{internal * mw:10.4f}{switching * mw:10.4f}"
                 f"{leakage * mw:9.4f}{total * mw:8.4f}")
    figures += [f"sram_clk_per_s:{inst} {rate:.4e}", f"sram_ce_in_duty:{inst} {duty:.4f}",
                f"sram_internal_mw:{inst} {internal * mw:.4f}", f"sram_switching_mw:{inst} {switching * mw:.4f}",
                f"sram_leakage_mw:{inst} {leakage * mw:.4f}"]

with open(args.out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
with open(args.figures, "w") as channel:
    channel.write("\n".join(figures) + "\n")
