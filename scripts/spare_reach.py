#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py  Unbuffered wire reach of each spare cell output
# ==============================================================================
"""Usage: spare_reach.py --lib SLOW.lib --distance UM [--buffered CELL ...]

Each spare master's longest wire at which its output transition stays within the limit, at the slow corner.
Exit 1 when a master that may drive a wire unbuffered reaches less than the distance."""

import argparse
import bisect
import re
import sys

SPARE_MASTERS = ["sg13g2_sdfrbpq_1", "sg13g2_mux2_1", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1",
                 "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_buf_2"]
TABLE = re.compile(r"(rise|fall)_transition\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                   r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", re.S)


def cell_text(library, name):
    found = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(name), library)
    if not found:
        sys.exit(f"spare_reach: {name} is not in the Liberty file")
    end = re.search(r"\n\s*cell\s*\(", library[found.end():])
    return library[found.start():found.end() + (end.start() if end else len(library))]


def tables(text, name):
    found = []
    for match in TABLE.finditer(text):
        slews = [float(value) for value in match[2].split(",")]
        loads = [float(value) for value in match[3].split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match[4])]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            sys.exit(f"spare_reach: a transition table of {name} does not match its indices")
        found.append((slews, loads, rows))
    if not found:
        sys.exit(f"spare_reach: {name} has no transition table")
    return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    a, b = span(slews, slew)
    c, d = span(loads, load)
    along = (load - loads[c]) / (loads[d] - loads[c])
    low = rows[a][c] + (rows[a][d] - rows[a][c]) * along
    high = rows[b][c] + (rows[b][d] - rows[b][c]) * along
    return low + (high - low) * (slew - slews[a]) / (slews[b] - slews[a])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--distance", type=float, required=True, help="bound in um, x plus y")
    parser.add_argument("--buffered", nargs="*", default=[], help="masters that drive a long wire through a buffer")
    parser.add_argument("--limit", type=float, default=0.64, help="transition in ns, 80%% of the 0.8 ns limit")
    parser.add_argument("--slew", type=float, default=0.3, help="input transition in ns")
    parser.add_argument("--pin-load", type=float, default=0.005, help="load pins in pF")
    parser.add_argument("--wire-cap", type=float, default=0.173e-3, help="pF per um")
    parser.add_argument("--cap-scale", type=float, default=1.12, help="slow corner's capacitance scale")
    parser.add_argument("--detour", type=float, default=1.1, help="routed length over the x-plus-y distance")
    args = parser.parse_args()

    library = open(args.lib).read()
    short = []
    print(f"{'Master':<20} {'Load pF':>8} {'Reach um':>9}  at {args.limit:g} ns, input {args.slew:g} ns")
    for master in SPARE_MASTERS:
        arcs = tables(cell_text(library, master), master)
        low, high = 0.0, max(table[1][-1] for table in arcs)
        if max(lookup(table, args.slew, high) for table in arcs) <= args.limit:
            low = high
        for _ in range(50):
            if low == high:
                break
            middle = (low + high) / 2
            if max(lookup(table, args.slew, middle) for table in arcs) > args.limit:
                high = middle
            else:
                low = middle
        reach = (low - args.pin_load) / (args.wire_cap * args.cap_scale) / args.detour
        buffered = master in args.buffered
        print(f"{master:<20} {low:8.4f} {reach:9.0f}{'  buffered beyond its reach' if buffered else ''}")
        if reach < args.distance and not buffered:
            short.append(master)
    if short:
        print(f"spare_reach: FAIL, {', '.join(short)} reach less than {args.distance:g} um unbuffered")
        sys.exit(1)
    print(f"spare_reach: PASS, every unbuffered spare output reaches {args.distance:g} um")


if __name__ == "__main__":
    main()
