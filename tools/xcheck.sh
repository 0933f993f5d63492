#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh  Four-state reset run in poppy, no unknown outputs
# ==============================================================================
set -euo pipefail

# Usage: tools/xcheck.sh [RTL_FOLDER] [OUT_FOLDER] [DESIGN_JSON]
rtl=${1:-rtl}
out=${2:-build/xcheck}
design=${3:-design.json}
test_name=reset_core
seed=1

cd "$(dirname "$0")/.."
mkdir -p "$out"
log=$out/run.log
rm -f "$log"

# Kit models: cells by their own primitives, SRAM arrays left unknown
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Design and bench sources in the order of design.json, RTL from the chosen folder
python3 - "$rtl" "$out/files.f" "$design" "${models[@]}" <<'EOF'
import json
import sys
from pathlib import Path

rtl, listing, design_file, models = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
design = json.loads(Path(design_file).read_text())
kit    = Path(models[-1]).parent
lines  = [f"-v {model}" for model in models]
lines += [f"-v {kit / (macro + '.v')}" for macro in design["macros"]]
lines += [str(Path(rtl) / Path(name).name) if name.startswith("rtl/") else name for name in design["files"]]
lines += design["bench"]["files"]
for name in lines:
    path = Path(name.split()[-1])
    if not path.is_file():
        sys.exit(f"xcheck: missing source {path}")
Path(listing).write_text("\n".join(lines) + "\n")
EOF

status=0
timeout 600 poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --top ulsc_tb --seed "$seed" --threads 1 \
    "+test=$test_name" +period_ns=7.518 > "$log" 2>&1 || status=$?

# The bench arms its unknown-output check once both domain resets have acted
armed=$(grep -c "outputs checked for unknown values" "$log" || true)
failures=$(grep -c "BENCH FAIL" "$log" || true)
last=$(grep "^BENCH " "$log" | tail -1 || true)

if [ "$status" -ne 0 ] || [ "$armed" -ne 1 ] || [ "$failures" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    grep -E "BENCH FAIL|error" "$log" | head -20 >&2 || true
    echo "xcheck: FAIL (exit $status, check armed $armed, $failures failures; log $log)" >&2
    exit 1
fi
grep "outputs checked for unknown values" "$log"
echo "xcheck: pass, +test=$test_name in four states from unknown SRAM contents"
