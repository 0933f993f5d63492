#!/usr/bin/env python3
# ==============================================================================
# metal_design.py  Design description of the patched metal revision sources
# ==============================================================================
"""Usage: metal_design.py DESIGN.json SOURCE_DIR [+test=NAME ...] > OUT.json"""

import json
import sys

design = json.load(open(sys.argv[1]))
source = sys.argv[2].rstrip("/")


def moved(path):
    return f"{source}/{path}" if path.split("/")[0] in ("rtl", "tb", "model", "tests") else path


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
for run in sys.argv[3:]:
    if run not in bench["plusargs"]:
        bench["plusargs"].append(run)
json.dump(design, sys.stdout, indent=2)
print()
