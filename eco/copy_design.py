"""Point a patched copy's design.json at the copied files, from the project's root."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
parser.add_argument("design")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

root = args.root.rstrip("/")
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{root}/{name}" for name in design["bench"]["inc"]]
design["model"] = f"{root}/{design['model']}"

with open(args.design, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
