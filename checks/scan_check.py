#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
PLAIN_SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_")
TIE = re.compile(r"TIE(HI|LO)x\d+_ASAP7_75t_")
SPARE = re.compile(r"spare_\d+_[a-z0-9_]+")
SPARE_INPUTS = {"scan": {"D", "SI", "SE", "CLK"}, "gate": {"ENA", "SE", "CLK"}}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs = set(), set()
    instances = {}
    loads = defaultdict(list)
    driver = {}
    aliases = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            names = expand_ports(statement)
            (inputs if words[0] == "input" else outputs).update(names)
            continue
        if words[0] in ("module", "endmodule", "wire", "inout"):
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=")
            aliases.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise RuntimeError(f"cannot read statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net.strip()
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for left, right in aliases:
        # a port joined to a net: the port's net is driven through a plain buffer
        instances[f"assign {left}"] = ("assign", {"A": right, "Y": left})
        loads[right].append((f"assign {left}", "A"))
        driver[left] = (f"assign {left}", "Y")
    return inputs, outputs, instances, loads, driver


def expand_ports(statement):
    match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
    names = [name.strip() for name in match.group(5).split(",")]
    if not match.group(2):
        return names
    high, low = int(match.group(3)), int(match.group(4))
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


def kind(master):
    if master == "assign" or BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if SCAN_FLOP.match(master):
        return "scan"
    if CLOCK_GATE.match(master):
        return "gate"
    if PLAIN_SEQUENTIAL.match(master):
        return "plain"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains-out", help="plusargs file with each chain's length and inversion")
    args = parser.parse_args()

    inputs, outputs, instances, loads, driver = read_netlist(args.netlist)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL: {message}")

    for port in [f"scan_in[{i}]" for i in range(CHAINS)] + ["scan_enable"]:
        if port not in inputs:
            fail(f"no input port {port}")
    for port in [f"scan_out[{i}]" for i in range(CHAINS)]:
        if port not in outputs:
            fail(f"no output port {port}")

    # forward through buffers and inverters to the next scan input or port
    def next_stages(net, inverted):
        found = []
        seen = set()
        todo = [(net, inverted)]
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                cell = kind(master)
                if cell in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                    todo.append((pins["Y"], inverted ^ (cell == "inverter")))
                elif cell == "scan" and pin == "SI":
                    found.append(("flop", name, inverted))
        return found

    # Spare flops and clock gates stay off the chains. One counts as spare only
    # by its top-level name and only while every input sits on a tie cell and
    # no output drives anything; otherwise it is checked like any other.
    spares = set()
    for name, (master, pins) in instances.items():
        cell = kind(master)
        if cell not in SPARE_INPUTS or not SPARE.fullmatch(name):
            continue
        faults = []
        for pin in sorted(SPARE_INPUTS[cell]):
            net = pins.get(pin)
            source = driver.get(net)
            if net is None or net in inputs or source is None or not TIE.match(instances[source[0]][0]):
                faults.append(f"{pin} on {net or 'nothing'}")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS and (loads.get(net) or net in outputs):
                faults.append(f"{pin} drives {net}")
        if not faults:
            spares.add(name)

    # chains
    on_chain = {}
    lengths, inversions = [], []
    for chain in range(CHAINS):
        net, inverted, length = f"scan_in[{chain}]", 0, 0
        last = "scan_in"
        while True:
            stages = next_stages(net, inverted)
            flops = [stage for stage in stages if stage[0] == "flop"]
            ports = [stage for stage in stages if stage[0] == "port"]
            if len(flops) > 1 or (flops and ports):
                fail(f"chain {chain} forks after {last}: "
                     + ", ".join(stage[1] for stage in stages[:4]))
                break
            if ports:
                if ports[0][1] != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {ports[0][1]}")
                inverted = ports[0][2]
                break
            if not flops:
                fail(f"chain {chain} is broken after {last} ({length} flops)")
                break
            name, inverted = flops[0][1], flops[0][2]
            if name in on_chain:
                fail(f"chain {chain} reaches {name} of chain {on_chain[name]} again")
                break
            on_chain[name] = chain
            length += 1
            last = name
            master, pins = instances[name]
            if "QN" in pins:
                net, inverted = pins["QN"], inverted ^ 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                fail(f"scan flop {name} has no output connected")
                break
        lengths.append(length)
        inversions.append(inverted)

    # balance and coverage
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chains of {min(lengths)} to {max(lengths)} flops, not balanced within one")
    scan_flops = [name for name, (master, _) in instances.items() if kind(master) == "scan"]
    plain = [name for name, (master, _) in instances.items() if kind(master) == "plain"]
    for name in plain[:10]:
        fail(f"{name} ({instances[name][0]}) has no scan twin")
    if len(plain) > 10:
        fail(f"{len(plain)} sequential cells in all have no scan twin")
    missing = [name for name in scan_flops if name not in on_chain and name not in spares]
    for name in missing[:10]:
        fail(f"scan flop {name} is on no chain")
    if len(missing) > 10:
        fail(f"{len(missing)} scan flops in all are on no chain")

    # scan enable of every clock gate and scan flop
    source_of = {}

    def enable_source(net):
        path = []
        inverted = 0
        while net not in source_of:
            path.append((net, inverted))
            if net in inputs:
                source_of[net] = (net, 0)
                break
            if net not in driver:
                source_of[net] = (None, 0)
                break
            name, _ = driver[net]
            master, pins = instances[name]
            cell = kind(master)
            if cell not in ("buffer", "inverter") or "A" not in pins or len(path) > 100:
                source_of[net] = (name, 0)
                break
            inverted ^= cell == "inverter"
            net = pins["A"]
        port, below = source_of[net]
        for step, before in path:
            source_of[step] = (port, inverted ^ before ^ below)
        return source_of[path[0][0]] if path else source_of[net]

    gates = 0
    wrong = []
    for name, (master, pins) in instances.items():
        cell = kind(master)
        if cell not in ("gate", "scan") or name in spares:
            continue
        gates += cell == "gate"
        net = pins.get("SE")
        source = enable_source(net) if net else (None, 0)
        if source != ("scan_enable", 0):
            wrong.append(f"{name} SE on {net or 'nothing'}, from {source[0] or 'no driver'}"
                         + (" inverted" if source[1] else ""))
    for message in wrong[:10]:
        fail(message)
    if len(wrong) > 10:
        fail(f"{len(wrong)} clock gates and flops in all have SE off scan_enable")

    if args.chains_out:
        with open(args.chains_out, "w") as plusargs:
            for chain, (length, inverted) in enumerate(zip(lengths, inversions)):
                plusargs.write(f"+chain_length_{chain}={length} +chain_invert_{chain}={inverted}\n")

    if failures:
        print(f"scan check: FAIL, {len(failures)} failures")
        return 1
    spare_flops = sum(kind(instances[name][0]) == "scan" for name in spares)
    print(f"scan check: PASS ({len(scan_flops) - spare_flops} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{gates} clock gates and every flop with SE on scan_enable, "
          f"{sum(inversions)} chains inverting, {spare_flops} spare flops and "
          f"{len(spares) - spare_flops} spare clock gates tied off the chains)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: scan check could not run: {error}")
        print("scan check: FAIL")
        sys.exit(2)
