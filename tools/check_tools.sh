#!/usr/bin/env bash
# ==============================================================================
# check_tools.sh  Fail when an installed tool is missing
# ==============================================================================
set -euo pipefail

missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys yosys-abc sby klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        missing=1
    fi
done
exit $missing
