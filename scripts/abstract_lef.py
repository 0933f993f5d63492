#!/usr/bin/env python3
# ==============================================================================
# abstract_lef.py  Block abstract with obstructions on the signal layers only
# ==============================================================================
"""Usage: abstract_lef.py ABSTRACT.lef OUT.lef --obs-layers LAYER..."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("out")
    parser.add_argument("--obs-layers", nargs="+", required=True)
    args = parser.parse_args()

    lines = open(args.abstract).read().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"abstract_lef: {len(starts)} OBS sections in {args.abstract}, expected 1")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        sys.exit(f"abstract_lef: the OBS section of {args.abstract} has no END")

    # Shapes of each layer, in the order written
    blocks, layer = {}, None
    for line in lines[start + 1:end]:
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        elif layer is None:
            sys.exit(f"abstract_lef: shape before any layer in OBS: {line.strip()}")
        blocks.setdefault(layer, []).append(line)

    missing = [name for name in args.obs_layers
               if not any(line.strip().startswith("RECT") for line in blocks.get(name, []))]
    if missing:
        sys.exit(f"abstract_lef: no obstruction on {' '.join(missing)}")

    # The abstract also blocks TopMetal1 over the whole die. That layer holds only the supply stripes, which are
    # pins, and an obstruction over them would keep the chip's vias from TopMetal2 off them.
    kept = [line for name in args.obs_layers for line in blocks[name]]
    dropped = sorted(set(blocks) - set(args.obs_layers))

    with open(args.out, "w") as out:
        out.writelines(lines[:start + 1] + kept + lines[end:])
    print(f"abstract_lef: obstructions on {' '.join(args.obs_layers)}, dropped on {' '.join(dropped) or 'none'}")


if __name__ == "__main__":
    main()
