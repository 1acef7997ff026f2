"""Copy a flat netlist with some outputs of its top module turned into wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.compile(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(args.top), re.S)
match = header.search(text)
if not match:
    sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
kept = [port for port in match.group(1).split(",") if port.strip() not in args.port]
body = text[match.end():]

for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s*\[\d+:\d+\])?\s+%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", body, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output {port} in {args.netlist}")

sys.stdout.write(text[:match.start(1)] + ",".join(kept) + text[match.end(1):match.end()] + body)
