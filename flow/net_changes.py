import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--nets", help="names of the changed nets, one a line, for the picture")
args = parser.parse_args()


# each regular net's connections, wiring and use, as the DEF writes them
def read_nets(path):
    with open(path) as file:
        text = file.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"net changes: no NETS section in {path}")
    nets = {}
    for entry in text[start.end():end].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s*(.*)", entry, re.S)
        if not match:
            sys.exit(f"net changes: unread entry in {path}: {entry[:80]}")
        name, body = match.groups()
        body = " ".join(body.split())
        split = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", body)
        pins = body[:split.start()] if split else body
        use = re.search(r"\+ USE (\w+)", body)
        wiring = body[split.start():] if split else ""
        wiring = re.sub(r"\+ USE \w+", "", wiring).strip()
        nets[name] = (pins.strip(), wiring, use.group(1) if use else "SIGNAL")
    return nets


start = read_nets(args.start)
final = read_nets(args.final)
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
counts = {}
changed = []
for name in sorted(set(start) & set(final)):
    old_pins, old_wiring, use = start[name]
    new_pins, new_wiring, _ = final[name]
    if old_wiring == new_wiring and old_pins == new_pins:
        continue
    kind = "clock" if use == "CLOCK" else "signal"
    why = "pins" if old_pins != new_pins else "wires only"
    counts[(kind, why)] = counts.get((kind, why), 0) + 1
    changed.append((name, kind, why))

with open(args.out, "w") as file:
    file.write(f"nets_start {len(start)}\n")
    file.write(f"nets_final {len(final)}\n")
    file.write(f"nets_added {len(added)}\n")
    file.write(f"nets_removed {len(removed)}\n")
    for kind in ("signal", "clock"):
        for why in ("pins", "wires only"):
            key = f"{kind}_rerouted_{why.replace(' ', '_')}"
            file.write(f"{key} {counts.get((kind, why), 0)}\n")
    for name in added:
        file.write(f"added {name} {final[name][2].lower()}\n")
    for name in removed:
        file.write(f"removed {name}\n")
    for name, kind, why in changed:
        file.write(f"rerouted {name} {kind} {why}\n")
if args.nets:
    with open(args.nets, "w") as file:
        file.write("\n".join(added + [name for name, _, _ in changed]) + "\n")
print(f"net changes: {len(added)} added, {len(changed)} rerouted "
      f"({sum(1 for entry in changed if entry[1] == 'clock')} clock), {len(removed)} removed")
