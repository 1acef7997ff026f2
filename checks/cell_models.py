#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the kit's UDP models only; dff.v is a two-state stand-in
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    if len(sources) < 6:
        raise RuntimeError(f"kit models missing in {args.kit}")

    # the models are RVT only, and the other flavors share their function
    parts = []
    for path in sources:
        with open(path) as model:
            text = model.read()
        for flavor in FLAVORS:
            parts.append(f"// {os.path.basename(path)} as {flavor}\n")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("".join(parts))
    print(f"cell models: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
