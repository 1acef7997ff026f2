"""The sign-off power window against the workload run's sustained traffic.

The window is the span in which all three output streams carry beats: from
the latest of their first handshakes to the earliest of their last ones, as
the workload run prints them. The bench's clock rises first after its low
phase and then once a period, so cycle n rises at low + n * period."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

STREAMS = ("dsp_symbol", "fec_rx", "fec_llr")
STREAM_LINE = re.compile(r"^(\w+): (\d+) beats in cycles (\d+) to (\d+), ([\d.]+) symbols per cycle$")


def fail(message):
    print(f"FAIL {message}")
    print("check: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the workload run's log")
    parser.add_argument("--config", required=True, help="the sign-off configuration with the [power] window")
    parser.add_argument("--sdc", required=True, help="the functional SDC, for the clock period")
    parser.add_argument("--tolerance-ns", type=float, default=0.0005)
    args = parser.parse_args()

    period = re.search(r"create_clock -name clk -period ([\d.]+)", Path(args.sdc).read_text())
    if not period:
        fail(f"no clk period in {args.sdc}")
    period_ns = float(period.group(1)) / 1000.0
    high_ns = int(period_ns * 500.0 + 0.5) / 1000.0
    low_ns = period_ns - high_ns

    log = Path(args.log)
    if not log.is_file():
        fail(f"no workload log {log}")
    spans = {}
    passed = False
    for line in log.read_text().splitlines():
        line = line.strip()
        match = STREAM_LINE.match(line)
        if match:
            if match.group(1) in spans:
                fail(f"{match.group(1)} printed twice in {log}")
            spans[match.group(1)] = (int(match.group(3)), int(match.group(4)), float(match.group(5)))
        elif line == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"{log} does not end a passing run")
    missing = [stream for stream in STREAMS if stream not in spans]
    if missing or len(spans) != len(STREAMS):
        fail(f"{log} lacks the spans of {missing or sorted(set(spans) - set(STREAMS))}")
    for stream, (first, last, rate) in spans.items():
        if rate != 4.0:
            fail(f"{stream} carries {rate} symbols a cycle, not 4, in the workload run")

    first_cycle = max(first for first, _, _ in spans.values())
    last_cycle = min(last for _, last, _ in spans.values())
    if last_cycle <= first_cycle:
        fail(f"the three streams never move together (cycles {first_cycle} to {last_cycle})")
    from_ns = low_ns + first_cycle * period_ns
    to_ns = low_ns + last_cycle * period_ns

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    window = config.get("power", {})
    if "from_ns" not in window or "to_ns" not in window:
        fail(f"{args.config} has no [power] window")
    for key, wanted in (("from_ns", from_ns), ("to_ns", to_ns)):
        value = window[key]
        if not isinstance(value, (int, float)):
            fail(f"{args.config}: power.{key} is {value!r}, not a time")
        if abs(value - wanted) > args.tolerance_ns:
            fail(f"{args.config}: power.{key} = {value} ns, the sustained traffic gives {wanted:.3f} ns")

    for stream in STREAMS:
        first, last, _ = spans[stream]
        print(f"{stream}: beats in cycles {first} to {last}")
    print(f"sustained traffic: cycles {first_cycle} to {last_cycle}, {from_ns:.3f} to {to_ns:.3f} ns "
          f"({last_cycle - first_cycle} cycles), equal to the configuration's window")
    print("check: PASS")


if __name__ == "__main__":
    main()
