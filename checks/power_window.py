"""The sign-off power windows against the workload runs' sustained traffic.

Each window is the span in which all three output streams carry beats: from
the latest of their first handshakes to the earliest of their last ones, as
the configuration's own workload run prints them. The bench's clock rises
first after its low phase and then once a period, so cycle n rises at
low + n * period, with the period of the design file's first clock."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

STREAMS = ("dsp_symbol", "fec_rx", "fec_llr")
SPAN_LINE = re.compile(r"^(\w+): (\d+) beats in cycles (\d+) to (\d+), ([\d.]+) symbols per cycle$")
WINDOW_LINE = re.compile(r"^(\w+): \d+ beats in configuration windows took the old contents, \d+ the new$")
CLOCK_LINE = re.compile(r"^SIGNOFF clock (\w+) ([\d.]+) (\d+)$")
OTHER_LINES = (
    re.compile(r"^test \w+ seed \d+: \d+ transmit, \d+ label and \d+ sample beats, \d+ resets$"),
    re.compile(r"^cycle \d+: "),
    re.compile(r"^transmit latency over \d+ frames: \d+ to \d+ cycles$"),
    re.compile(r"^FIGURE \w+ [-\d.]+$"),
    re.compile(r"^BENCH (PASS|FAIL)$"),
    re.compile(r"^SIGNOFF \w+ "),
    re.compile(r"^- "),
)


class WindowError(Exception):
    pass


def load_config(path, seen=()):
    """The configuration with its includes added up, as sign-off reads it."""
    if path in seen:
        raise WindowError(f"{path} includes itself")
    if not Path(path).is_file():
        raise WindowError(f"no configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in load_config(name, seen + (path,)).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def bench_period(config_path, config):
    """The bench's period in ns, from the design file, held to the power mode's PERIOD_PS."""
    design_path = config.get("design")
    if not design_path or not Path(design_path).is_file():
        raise WindowError(f"{config_path}: no design file {design_path}")
    clocks = json.loads(Path(design_path).read_text()).get("clocks") or []
    if not clocks or not isinstance(clocks[0].get("period_ns"), (int, float)):
        raise WindowError(f"{design_path} gives no period for its first clock")
    period_ns = float(clocks[0]["period_ns"])

    # power is timed in the power mode, whose SDC takes the period from PERIOD_PS
    modes = config.get("mode", [])
    if not modes:
        raise WindowError(f"{config_path} has no [[mode]]")
    mode_name = config.get("power", {}).get("mode", modes[0].get("name"))
    mode = next((mode for mode in modes if mode.get("name") == mode_name), None)
    if mode is None:
        raise WindowError(f"{config_path}: no mode {mode_name} for power")
    period_ps = mode.get("vars", {}).get("PERIOD_PS")
    if period_ps is None:
        raise WindowError(f"{config_path}: mode {mode_name} sets no PERIOD_PS")
    if abs(float(period_ps) - period_ns * 1000.0) > 0.5:
        raise WindowError(f"{config_path}: mode {mode_name} runs at {period_ps} ps, the bench of {design_path} "
                          f"at {period_ns} ns")
    return period_ns


def read_log(log, period_ns):
    """The three streams' spans from a passing workload run at the given period."""
    if not log.is_file():
        raise WindowError(f"no workload log {log}")
    spans = {}
    clock_ns = None
    passed = False
    for number, line in enumerate(log.read_text().splitlines(), 1):
        line = line.strip()
        span = SPAN_LINE.match(line)
        clock = CLOCK_LINE.match(line)
        if span:
            stream = span.group(1)
            if stream not in STREAMS or stream in spans:
                raise WindowError(f"{log}:{number}: stream {stream} unknown or printed twice")
            spans[stream] = (int(span.group(3)), int(span.group(4)), float(span.group(5)))
        elif clock:
            clock_ns = float(clock.group(2))
        elif line and not WINDOW_LINE.match(line) and not any(form.match(line) for form in OTHER_LINES):
            raise WindowError(f"{log}:{number}: unparsed line: {line}")
        passed = passed or line == "BENCH PASS"
    if not passed:
        raise WindowError(f"{log} does not end a passing run")
    if clock_ns is None:
        raise WindowError(f"{log} gives no bench clock")
    if abs(clock_ns - period_ns) > 1e-6:
        raise WindowError(f"{log} ran its clock at {clock_ns} ns, the configuration's bench at {period_ns} ns")
    missing = [stream for stream in STREAMS if stream not in spans]
    if missing:
        raise WindowError(f"{log} lacks the spans of {', '.join(missing)}")
    for stream, (_, _, rate) in spans.items():
        if rate != 4.0:
            raise WindowError(f"{stream} carries {rate} symbols a cycle, not 4, in {log}")
    return spans


def check_window(config_path, log_path, tolerance_ns):
    config = load_config(config_path)
    period_ns = bench_period(config_path, config)
    high_ns = math.floor(period_ns * 500.0 + 0.5) / 1000.0
    low_ns = period_ns - high_ns
    spans = read_log(Path(log_path), period_ns)

    first_cycle = max(first for first, _, _ in spans.values())
    last_cycle = min(last for _, last, _ in spans.values())
    if last_cycle <= first_cycle:
        raise WindowError(f"the three streams never move together in {log_path} (cycles {first_cycle} to {last_cycle})")
    from_ns = low_ns + first_cycle * period_ns
    to_ns = low_ns + last_cycle * period_ns

    window = config.get("power", {})
    if "from_ns" not in window or "to_ns" not in window:
        raise WindowError(f"{config_path} has no [power] window")
    for key, wanted in (("from_ns", from_ns), ("to_ns", to_ns)):
        value = window[key]
        if not isinstance(value, (int, float)):
            raise WindowError(f"{config_path}: power.{key} is {value!r}, not a time")
        if abs(value - wanted) > tolerance_ns:
            raise WindowError(f"{config_path}: power.{key} = {value} ns, the sustained traffic of {log_path} "
                              f"gives {wanted:.3f} ns")

    for stream in STREAMS:
        first, last, _ = spans[stream]
        print(f"{config_path}: {stream} beats in cycles {first} to {last}")
    print(f"{config_path}: sustained traffic in cycles {first_cycle} to {last_cycle} at {period_ns} ns, "
          f"{from_ns:.3f} to {to_ns:.3f} ns, equal to its window")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("CONFIG", "LOG"),
                        help="a sign-off configuration with its [power] window, and its own workload run's log")
    parser.add_argument("--tolerance-ns", type=float, default=0.0005)
    args = parser.parse_args()

    failed = 0
    for config_path, log_path in args.run:
        try:
            check_window(config_path, log_path, args.tolerance_ns)
        except (WindowError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {error}")
            failed += 1
    if failed:
        print(f"power windows: {failed} of {len(args.run)} failing")
        print("check: FAIL")
        sys.exit(1)
    print(f"power windows: {len(args.run)} configurations, each window on its own workload run")
    print("check: PASS")


if __name__ == "__main__":
    main()
