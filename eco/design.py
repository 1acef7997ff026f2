import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True)
parser.add_argument("design")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    return f"{args.src}/{path}"


# sources, bench and model of the patched copy; the documents stay in place
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{entry} +cases={moved('tests/cases')}" for entry in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])

print(json.dumps(design, indent=2))
