#!/usr/bin/env python3
# ==============================================================================
# lp_design.py  Design description of the patched low-power sources
# ==============================================================================
"""Usage: lp_design.py DESIGN.json SOURCE_DIR [--bind FILE] [--sdc FILE] > OUT.json

The RTL, bench and model move to SOURCE_DIR; the bench's runs and its cases stay as released. A bind file goes
last in the RTL list.
"""

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source")
parser.add_argument("--bind")
parser.add_argument("--sdc", action="append", default=[])
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
source = args.source.rstrip("/")


def moved(path):
    if path.split("/")[0] not in ("rtl", "tb", "model"):
        return path
    target = f"{source}/{path}"
    if not Path(target).is_file():
        sys.exit(f"lp_design: {target} is missing")
    return target


design["files"] = [moved(path) for path in design["files"]]
if args.bind:
    if not Path(args.bind).is_file():
        sys.exit(f"lp_design: {args.bind} is missing")
    design["files"].append(args.bind)
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if args.sdc:
    design["flow"]["sdc"] = args.sdc
json.dump(design, sys.stdout, indent=2)
print()
