#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Whole sign-off: layout, the sign-off command and own checks
# ==============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Layout to GDS; nothing below can run without it
make --no-print-directory layout || { echo "signoff: the layout did not build"; exit 1; }

# Sign-off command, every check in both modes
step signoff make --no-print-directory signoff-run

# Own checks of what the command does not measure, each with its bad input
step scan-shift          make --no-print-directory scan-check
step scan-shift-bad      make --no-print-directory scan-check-bad
step x-check             make --no-print-directory xcheck
step clock-tree          make --no-print-directory clock-tree-check
step clock-tree-bad      make --no-print-directory clock-tree-check-bad
step hold-area           make --no-print-directory hold-area-check
step hold-area-bad       make --no-print-directory hold-area-check-bad
step outline             make --no-print-directory outline-check
step outline-bad         make --no-print-directory outline-check-bad

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
