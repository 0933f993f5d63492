#!/usr/bin/env python3
# ==============================================================================
# scan_fault.py  Gate netlist copy with one planted scan fault
# ==============================================================================
"""Usage: scan_fault.py swap|cut|reset|gate NETLIST COPY"""

import re
import sys

FLOP = re.compile(r"(sg13g2_sdf\w+\s+\\?\S+\s*\()(.*?)(\);)", re.DOTALL)
GATE = re.compile(r"(sg13g2_slgcp_1\s+\\?\S+\s*\()(.*?)(\);)", re.DOTALL)

# The two flops lie far apart in the file, so on different chains or far apart on one
FIRST  = 100
SECOND = 3000


def pin_span(body, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not found:
        raise SystemExit(f"no pin {pin} in {body[:80]}")
    return found.span(1)


def main():
    fault, source, copy = sys.argv[1:4]
    text = open(source).read()
    flops = list(FLOP.finditer(text))
    if len(flops) <= SECOND:
        raise SystemExit(f"only {len(flops)} scan flops")

    edits = []
    first, second = flops[FIRST], flops[SECOND]
    if fault == "swap":
        first_span = pin_span(first[2], "SCD")
        second_span = pin_span(second[2], "SCD")
        first_net = first[2][slice(*first_span)]
        second_net = second[2][slice(*second_span)]
        edits.append((first.start(2) + first_span[0], first.start(2) + first_span[1], second_net))
        edits.append((second.start(2) + second_span[0], second.start(2) + second_span[1], first_net))
    elif fault == "cut":
        span = pin_span(first[2], "SCD")
        edits.append((first.start(2) + span[0], first.start(2) + span[1], "1'b0"))
    elif fault == "reset":
        span = pin_span(first[2], "RESET_B")
        edits.append((first.start(2) + span[0], first.start(2) + span[1], "1'b0"))
    elif fault == "gate":
        first = GATE.search(text)
        span = pin_span(first[2], "SCE")
        edits.append((first.start(2) + span[0], first.start(2) + span[1], "test_mode"))
    else:
        raise SystemExit(f"unknown fault {fault}")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(copy, "w").write(text)
    names = [re.search(r"sg13g2_\w+\s+(\S+)", match[1])[1] for match in (first, second)]
    print(f"scan_fault: {fault} at {names[0] if fault != 'swap' else ' and '.join(names)}")


if __name__ == "__main__":
    main()
