#!/usr/bin/env python3
# ==============================================================================
# eqcheck.py  Equivalence job of the placed netlist against the RTL
# ==============================================================================
"""Usage: eqcheck.py FOLDER NETLIST STAGES SOURCES...; exit status is eqcheck's (0 passes)."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BUDGET_SECONDS = 3600


def without_scan_out(text):
    """The stitched scan outputs become inner wires, since the RTL ties them low."""
    text = re.sub(r"(module\s+ulsc\s*\()([^;]*)\);", lambda found: found[1] + re.sub(r",?\s*scan_out\b", "", found[2]) + ");", text, count=1)
    return re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)


def main():
    folder = Path(os.path.realpath(sys.argv[1]))
    netlist, stages, sources = Path(sys.argv[2]), Path(sys.argv[3]), [os.path.realpath(path) for path in sys.argv[4:]]
    libs = os.environ["SLOW_LIBS"].split()
    inputs = folder / "in"
    shutil.rmtree(folder, ignore_errors=True)
    inputs.mkdir(parents=True)

    reference = ["gatesyn", "ref", "--top", "ulsc", "-o", "in/ref.v", "--findings", "in/ref.found",
                 "--remove-port", "scan_out"]
    for lib in libs:
        reference += ["--lib", lib]
    if os.environ.get("SEARCH_SPAN"):
        reference += ["-G", f"SEARCH_SPAN={os.environ['SEARCH_SPAN']}"]
    subprocess.run(reference + sources, cwd=folder, check=True)

    (inputs / "placed.v").write_text(without_scan_out(netlist.read_text()))
    shutil.copytree(stages, inputs / "stages")

    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: ulsc
verilog_design2_top: ulsc
liberty_files: [{', '.join(repr(lib) for lib in libs)}]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, axil_clk]
control_rule: off
constants: {{scan_en: 0}}
reset: {{core_rst_n: 0, axil_rst_n: 0}}
reset_cycles: 12
hints: ['in/stages']
budget_wall_s: {BUDGET_SECONDS}
threads: {os.environ.get('THREADS', '8')}
report_json: report.json
log_file: eqcheck.log
"""
    (folder / "job.yaml").write_text(job)
    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder).returncode
    print(f"eqcheck: exit {status} ({'equivalent' if status == 0 else 'not proved'}), log {folder}/eqcheck.log")
    sys.exit(status)


if __name__ == "__main__":
    main()
