import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the start layout")
parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the start netlist")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--patterns", type=int, default=4096)
args = parser.parse_args()

WIDTH = args.patterns
MASK = (1 << WIDTH) - 1


# liberty functions

def tokens_of(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", text)


def parse_function(text):
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
            result = node
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def term():
        node = primary()
        while peek() is not None and (peek() in ("*", "&") or peek() == "!" or peek() == "(" or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


cells = {}


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
        name = match.group(1)
        start = match.end()
        following = text.find("\n  cell (", start)
        body = text[start:following if following > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        cells[name] = {"pins": pins, "sequential": sequential, "macro": "fakeram" in name}


for path in args.lib:
    read_liberty(path)

functions = {}


def outputs_of(master):
    cell = cells[master]
    return [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]


def function_of(master, pin):
    key = (master, pin)
    if key not in functions:
        functions[key] = parse_function(cells[master]["pins"][pin][1])
    return functions[key]


# structural netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxzXZ]+|\[\d+(?::\d+)?\]|\d+|[(){},.;]")


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", file.read()), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            width = None
            position += 1
            if tokens[position].startswith("["):
                high, low = map(int, tokens[position][1:-1].split(":"))
                width = (high, low)
                position += 1
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position].lstrip("\\"))
                position += 1
            if token != "wire":
                for name in names:
                    if width:
                        high, low = width
                        bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
                    else:
                        bits = [name]
                    ports[name] = (token, bits)
            position += 1
            continue
        if token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
            continue
        master = token
        name = tokens[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", (path, name, tokens[position:position + 5])
            pin = tokens[position + 1]
            position += 3
            bits = []
            depth = 0
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token in ("{", "}", ","):
                    pass
                elif token.startswith("["):
                    bits[-1] = bits[-1] + token
                else:
                    bits.append(token.lstrip("\\"))
                position += 1
            position += 1
            pins[pin] = bits
        position += 2
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, holds):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        self.holds = holds
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise ValueError(f"{path}: no Liberty for {master}")
            for pin, bits in pins.items():
                direction = cells[master]["pins"].get(pin, (None, None))[0]
                if direction is None and cells[master]["macro"]:
                    direction = "output" if pin.endswith("_out") else "input"
                for index, net in enumerate(bits):
                    if direction == "output":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for port, (direction, bits) in self.ports.items():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit, 0)
        self.values = {}

    def source_key(self, net):
        """the name shared by both netlists for a net that starts a cone, or None for a gate's output"""
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net not in self.driver:
            raise ValueError(f"net {net} has no driver")
        name, pin, index = self.driver[net]
        if name == "port":
            return ("port", pin)
        master = self.instances[name][0]
        if cells[master]["macro"]:
            return ("macro", name, pin, index)
        if cells[master]["sequential"]:
            return ("register", name, pin)
        return None


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = WIDTH // 4
    uniform = generator.getrandbits(2 * quarter)
    rare = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    common = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return uniform | (rare << 2 * quarter) | (common << 3 * quarter)


def evaluate(node, inputs):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], inputs) & MASK
    left = evaluate(node[1], inputs)
    right = evaluate(node[2], inputs)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def value(netlist, net):
    """random-pattern signature of a net; registers hold Q, so QN reads its complement"""
    if net in netlist.values:
        return netlist.values[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in netlist.values:
            stack.pop()
            continue
        key = netlist.source_key(current)
        if key is not None:
            if key[0] == "const":
                result = MASK if key[1] == "1'b1" else 0
            elif key[0] == "port" and key[1] in netlist.holds:
                result = MASK if netlist.holds[key[1]] else 0
            elif key[0] == "register":
                state = pattern(("register", key[1]))
                result = (~state & MASK) if key[2] == "QN" else state
            else:
                result = pattern(key)
            netlist.values[current] = result
            stack.pop()
            continue
        name, pin, _ = netlist.driver[current]
        master, pins = netlist.instances[name]
        missing = [bits[0] for input_pin, bits in pins.items()
                   if cells[master]["pins"][input_pin][0] == "input" and bits[0] not in netlist.values]
        if missing:
            stack.extend(missing)
            continue
        inputs = {input_pin: netlist.values[bits[0]] for input_pin, bits in pins.items()
                  if cells[master]["pins"][input_pin][0] == "input"}
        for output in outputs_of(master):
            if output in pins:
                netlist.values[pins[output][0]] = evaluate(function_of(master, output), inputs)
        stack.pop()
    return netlist.values[net]


holds = {}
for hold in args.hold:
    port, level = hold.split("=")
    holds[port] = int(level)
start = Netlist(args.start, holds)
new = Netlist(args.new, {})


def data_pin(netlist, name):
    master, pins = netlist.instances[name]
    return pins["D"][0]


# registers whose next state differs
registers = [name for name, (master, _) in new.instances.items()
             if cells[master]["sequential"] and "D" in cells[master]["pins"] and "CLK" in cells[master]["pins"]]
missing = [name for name in registers if name not in start.instances]
if missing:
    print(f"eco: {len(missing)} registers of the new netlist are not in the start layout, such as {missing[0]}")
    sys.exit(1)
changed = [name for name in registers if value(new, data_pin(new, name)) != value(start, data_pin(start, name))]
start_registers = [name for name, (master, _) in start.instances.items()
                   if cells[master]["sequential"] and "D" in cells[master]["pins"]]
print(f"eco: {len(registers)} registers in the new netlist, {len(start_registers)} in the start layout, "
      f"{len(changed)} with a new next state")

# every start net by signature, to cut the new cones where they meet the start
for net in list(start.driver):
    value(start, net)
by_signature = defaultdict(list)
for net, signature in start.values.items():
    if net in start.driver or net in ("1'b0", "1'b1"):
        by_signature[signature].append(net)


# proofs of the cuts, in one solver session

class Solver:
    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.count = 0
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, tag, netlist, net):
        key = netlist.source_key(net)
        if key is not None:
            if key[0] == "const":
                return "true" if key[1] == "1'b1" else "false"
            if key[0] == "port" and key[1] in netlist.holds:
                return "true" if netlist.holds[key[1]] else "false"
            if key[0] == "register":
                state = "|state " + key[1].replace("|", "/") + "|"
                self.declare(state)
                return f"(not {state})" if key[2] == "QN" else state
            source = "|source " + repr(key[1:]).replace("|", "/") + "|"
            self.declare(source)
            return source
        name = self.net_symbol(tag, net)
        if name not in self.defined:
            stack = [(net, False)]
            order = []
            seen = set()
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in seen or netlist.source_key(current) is not None:
                    continue
                if self.net_symbol(tag, current) in self.defined:
                    continue
                seen.add(current)
                stack.append((current, True))
                instance, _, _ = netlist.driver[current]
                master, pins = netlist.instances[instance]
                for input_pin, bits in pins.items():
                    if cells[master]["pins"][input_pin][0] == "input":
                        stack.append((bits[0], False))
            for current in order:
                self.define(tag, netlist, current)
        return name

    @staticmethod
    def net_symbol(tag, net):
        return f"|{tag} {net}|".replace("\\", "/")

    def declare(self, name):
        if name not in self.defined:
            self.defined.add(name)
            self.send(f"(declare-const {name} Bool)")

    def define(self, tag, netlist, net):
        instance, pin, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        operands = {input_pin: self.leaf(tag, netlist, bits[0]) for input_pin, bits in pins.items()
                    if cells[master]["pins"][input_pin][0] == "input"}
        for output in outputs_of(master):
            if output in pins and self.net_symbol(tag, pins[output][0]) not in self.defined:
                name = self.net_symbol(tag, pins[output][0])
                self.defined.add(name)
                self.send(f"(define-fun {name} () Bool {smt(function_of(master, output), operands)})")

    def leaf(self, tag, netlist, net):
        if netlist.source_key(net) is not None:
            return self.symbol(tag, netlist, net)
        return self.net_symbol(tag, net)

    def equal(self, new_net, start_net, inverted):
        left = self.symbol("new", new, new_net)
        right = self.symbol("start", start, start_net)
        if inverted:
            right = f"(not {right})"
        self.count += 1
        self.send(f"(push)(assert (distinct {left} {right}))(check-sat)(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise RuntimeError(f"solver answered {answer!r}")
        return answer == "unsat"


def smt(node, operands):
    kind = node[0]
    if kind == "pin":
        return operands[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], operands)})"
    return f"({kind} {smt(node[1], operands)} {smt(node[2], operands)})"


solver = Solver()


def start_match(net):
    """the start nets proved equal to the new net, else those equal to its complement"""
    key = new.source_key(net)
    if key is not None and key[0] == "const":
        return [net], False
    first = None
    if key is not None and key[0] == "register":
        first = start.instances[key[1]][1][key[2]][0]
    elif key is not None and key[0] == "port":
        first = key[1]
    elif key is not None and key[0] == "macro":
        first = start.instances[key[1]][1][key[2]][key[3]]
    signature = value(new, net)
    for inverted, wanted in ((False, signature), (True, ~signature & MASK)):
        proved = [first] if first is not None and not inverted else []
        for candidate in by_signature.get(wanted, [])[:24]:
            if candidate in proved or len(proved) >= 12:
                continue
            if solver.equal(net, candidate, inverted):
                proved.append(candidate)
        if proved:
            return proved, inverted
    if first is not None:
        raise RuntimeError(f"{net} starts a cone but matches no start net")
    return None


# the new cones, cut where they meet the start
patch = {}
cuts = {}
frontier = []
for name in changed:
    frontier.append(data_pin(new, name))
visited = set()
while frontier:
    net = frontier.pop()
    if net in visited:
        continue
    visited.add(net)
    found = start_match(net)
    if found is not None:
        cuts[net] = found
        continue
    instance, _, _ = new.driver[net]
    master, pins = new.instances[instance]
    patch[instance] = (master, pins)
    for input_pin, bits in pins.items():
        if cells[master]["pins"][input_pin][0] == "input":
            frontier.append(bits[0])

inverted_cuts = sorted({tuple(nets) for nets, inverted in cuts.values() if inverted})
print(f"eco: {len(patch)} gates in the patch, {len(cuts)} cuts on start nets "
      f"({len(inverted_cuts)} through an inverter), {solver.count} proofs")

# the patch as layout commands; a cut may join any of the start nets proved
# equal to it, and the layout stage picks the nearest
names = {}
for index, instance in enumerate(sorted(patch)):
    names[instance] = f"{args.prefix}cell_{index}"
choices = {}
net_names = {}
lines = []


def choice(nets):
    if nets not in choices:
        choices[nets] = len(choices)
        lines.append(f"eco_choice {choices[nets]} {{{' '.join(nets)}}}")
    return f"choice {choices[nets]}"


def patch_net(net):
    if net in cuts:
        nets, inverted = cuts[net]
        if inverted:
            return f"{args.prefix}not_{inverted_cuts.index(tuple(nets))}"
        return choice(tuple(nets))
    if net not in net_names:
        net_names[net] = f"{args.prefix}net_{len(net_names)}"
    return net_names[net]


for index, nets in enumerate(inverted_cuts):
    lines.append(f"eco_cell {args.prefix}inv_{index} INVx1_ASAP7_75t_L "
                 f"{{A {{{choice(nets)}}} Y {{{args.prefix}not_{index}}}}}")
for instance in sorted(patch):
    master, pins = patch[instance]
    connections = " ".join(f"{pin} {{{patch_net(bits[0])}}}" for pin, bits in sorted(pins.items()))
    lines.append(f"eco_cell {names[instance]} {master} {{{connections}}}")
for name in sorted(changed):
    lines.append(f"eco_reconnect {{{name}}} D {{{patch_net(data_pin(new, name))}}}")
with open(args.tcl, "w") as file:
    file.write("# generated by flow/eco_patch.py from the start and new netlists\n")
    file.write("\n".join(lines) + "\n")

masters = defaultdict(int)
for master, _ in patch.values():
    masters[master] += 1
if inverted_cuts:
    masters["INVx1_ASAP7_75t_L"] += len(inverted_cuts)
with open(args.report, "w") as file:
    file.write(f"registers_changed {len(changed)}\n")
    file.write(f"patch_gates {len(patch) + len(inverted_cuts)}\n")
    file.write(f"cuts {len(cuts)}\n")
    file.write(f"proofs {solver.count}\n")
    for master in sorted(masters):
        file.write(f"master {master} {masters[master]}\n")
    for name in sorted(changed):
        file.write(f"register {name}\n")
