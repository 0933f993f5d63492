#!/usr/bin/env bash
# ==============================================================================
# phase_count.sh  Workload bench under the phase-count wrapper in poppy
# ==============================================================================
set -euo pipefail

# Usage: phase_count.sh WRAPPER LOG [RTL_FOLDER], from the repository's top folder
wrapper=$1
log=$2
rtl=${3:-rtl}
out=$(dirname "$log")
mkdir -p "$out"
listing=$out/phase_files.f

# Kit models for the clock gate cell and the SRAM arrays
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Design and bench sources in the order of design.json, RTL from the chosen folder, the wrapper last
python3 - "$rtl" "$listing" "$wrapper" "${models[@]}" <<'PYTHON'
import json
import sys
from pathlib import Path

rtl, listing, wrapper, models = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
design = json.loads(Path("design.json").read_text())
kit    = Path(models[-1]).parent
lines  = [f"-v {model}" for model in models]
lines += [f"-v {kit / (macro + '.v')}" for macro in design["macros"]]
lines += [str(Path(rtl) / Path(name).name) if name.startswith("rtl/") else name for name in design["files"]]
lines += design["bench"]["files"] + [wrapper]
for name in lines:
    path = Path(name.split()[-1])
    if not path.is_file():
        sys.exit(f"phase_count: missing source {path}")
Path(listing).write_text("\n".join(lines) + "\n")
PYTHON

status=0
timeout 600 poppy sim -f "$listing" -nospecify --timescale 1ns/1ps --top ulsc_phase_count --seed 1 --threads 1 \
    +test=workload +period_ns=7.518 > "$log.run" 2>&1 || status=$?

phases=$(grep -c "^PHASE " "$log.run" || true)
last=$(grep "^BENCH " "$log.run" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$phases" -eq 0 ] || [ "$last" != "BENCH PASS" ]; then
    grep -E "BENCH FAIL|rror" "$log.run" | head -20 >&2 || true
    echo "phase_count: FAIL (exit $status, $phases phase lines, last '$last'; log $log.run)" >&2
    exit 1
fi
mv "$log.run" "$log"
grep "^PHASE " "$log"
