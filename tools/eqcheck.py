#!/usr/bin/env python3
# ==============================================================================
# eqcheck.py  Equivalence job of the placed netlist against the RTL
# ==============================================================================
"""Usage: eqcheck.py FOLDER NETLIST STAGES SOURCES...  the job, then the summary of its report
       eqcheck.py --summary FOLDER                    the summary of a finished job's report

A non-zero exit of eqcheck is passed on. After a zero exit, the status is 6 where the report is missing or unparsed, or
counts a compare point that is not proven."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BUDGET_SECONDS = 3600
SUMMARY_FAILED = 6


def without_scan_out(text):
    """The stitched scan outputs become inner wires, since the RTL ties them low."""
    text = re.sub(r"(module\s+ulsc\s*\()([^;]*)\);", lambda found: found[1] + re.sub(r",?\s*scan_out\b", "", found[2]) + ");", text, count=1)
    return re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)


def point_counts(report):
    """Compare points of the golden and what became of them, as report.json names them."""
    designs = {design["role"]: design for design in report["designs"]}
    golden = designs["golden"]["compare_points"]
    sides = [designs[role]["compare_points"] for role in ("golden", "candidate")]
    comparison = report["comparison"]
    passed = (report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0 and report["end"] == "pass"
              and comparison["sat_result"] == "UNSAT")
    collected, compared = golden["collected"], comparison["compare_points_compared"]
    proven = compared if passed else 0
    answered = comparison["sat_result"] in ("UNSAT", "SAT")
    counts = {
        "compare points": collected,
        "proven": proven,
        "undecided": collected - compared if answered else collected,
        "unproven": collected - proven,
        "open": sum(side["open"] for side in sides),
        "agreed_open": sum(side["agreed_open"] for side in sides),
        "broken": sum(side["broken"] for side in sides),
        "one_sided": sum(side["one_sided"] for side in sides),
        "skipped": sum(sum(side["skipped"].values()) for side in sides),
        "differences": comparison["differences_found"],
    }
    return counts, passed


def summary(folder):
    """Prints the report's summary line and returns whether every compare point is proven."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        counts, passed = point_counts(report)
        wall = float(report["resources"]["wall_s"])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"equivalence: FAIL report {path} unread ({type(error).__name__}: {error})")
        return False
    line = ", ".join(f"{name} {value}" for name, value in counts.items())
    print(f"equivalence: {line}, sat_result {report['comparison']['sat_result']}, verdict {report['verdict']}, "
          f"wall_s {wall:.1f}")

    # The guides' ladder runs first and is believed in nothing, so points that it leaves are not the proof's
    ladder = re.search(r"(\d+) compare points are not decided", str(report.get("hints", "")))
    if ladder:
        print(f"equivalence: the guides' ladder left {ladder[1]} compare points undecided; the proof does not rest on it")

    faults = [f"{name} {value}" for name, value in counts.items() if name not in ("compare points", "proven") and value]
    if counts["compare points"] == 0:
        faults.append("no compare point")
    if not passed:
        faults.append(f"verdict {report['verdict']}, end {report['end']}")
    if report.get("reasons"):
        codes = [reason.get("code", reason) if isinstance(reason, dict) else reason for reason in report["reasons"]]
        faults.append("reasons " + "; ".join(map(str, codes)))
    if faults:
        print(f"equivalence: FAIL {', '.join(faults)}")
    return not faults


def main():
    if sys.argv[1] == "--summary":
        sys.exit(0 if summary(Path(os.path.realpath(sys.argv[2]))) else SUMMARY_FAILED)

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
    complete = summary(folder)
    sys.exit(status if status else 0 if complete else SUMMARY_FAILED)


if __name__ == "__main__":
    main()
