#!/usr/bin/env python3
# ==============================================================================
# derive.py  Bad inputs of the differential bench check
# ==============================================================================
"""Usage: derive.py stray LOG_FOLDER OUT_FOLDER
       derive.py ident RTL_FOLDER OUT_FOLDER

stray: copies the run logs and adds to the first_path run one failing final read of CONTROL, whose expected value
is the same in both revisions. ident: copies the RTL with IDENT[15:8] raised to 0x02 and the released TPC rule kept."""

import re
import shutil
import sys
from pathlib import Path

CASES   = Path(__file__).resolve().parent.parent
CONTROL = 0x0010


def stray(logs, out):
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for path in logs.glob("*.log"):
        shutil.copy(path, out)
    log = out / "run.test=first_path.log"
    if not log.is_file():
        sys.exit(f"derive.py: no first_path run in {logs}")
    lines = log.read_text().splitlines()

    finals = [line for line in (CASES / "first_path" / "final.hex").read_text().splitlines()
              if line and not line.startswith("//")]
    index = next((number for number, line in enumerate(finals) if int(line[:4], 16) == CONTROL), None)
    summary = next((number for number, line in enumerate(lines)
                    if re.match(r"^BENCH FAIL first_path with \d+ errors$", line)), None)
    if index is None or summary is None:
        sys.exit("derive.py: no CONTROL read in the first_path case, or the run did not end on its error count")

    expect = int(finals[index][4:12], 16)
    count  = int(lines[summary].split()[-2]) + 1
    lines[summary:summary + 1] = [
        f"BENCH FAIL first_path edge 3900 (final): final line {index} of case first_path: read of {CONTROL:04x} "
        f"gave {expect ^ 1:08x}, expected {expect:08x} under mask ffffffff",
        f"BENCH FAIL first_path with {count} errors"]
    log.write_text("\n".join(lines) + "\n")
    print(f"derive.py: final line {index} (CONTROL) of first_path added to {log}")


def ident(rtl, out):
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(rtl, out)
    source = out / "ulsc_axil.sv"
    text, count = re.subn(r"(IDENT\s*=\s*\{16'h554C,\s*)8'h01", r"\g<1>8'h02", source.read_text())
    if count != 1:
        sys.exit(f"derive.py: no IDENT of revision 0x01 in {source}")
    source.write_text(text)
    print(f"derive.py: IDENT[15:8] raised to 0x02 in {source}, TPC rule unchanged")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("stray", "ident"):
        sys.exit(__doc__)
    {"stray": stray, "ident": ident}[sys.argv[1]](Path(sys.argv[2]), Path(sys.argv[3]))
