#!/usr/bin/env bash
# ==============================================================================
# build_race.sh  Two makes at once in one fresh build folder
# ==============================================================================
# Usage: build_race.sh TRIES WORK MAKE_ARGUMENT...
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: build_race.sh TRIES WORK MAKE_ARGUMENT..."
    exit 2
fi
tries=$1
work=$2
shift 2
root=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel) || exit 2
limit=300

# Each make starts from a clean environment, so that a calling make's flags and exported settings stay out
run_make() {
    env -i PATH="$PATH" HOME="$HOME" LANG=C.UTF-8 timeout $limit make -C "$work/tree" --no-print-directory "$@"
}

# Tracked and new files as they stand, in a repository of their own
rm -rf "$work"
mkdir -p "$work/tree" || exit 2
(cd "$root" && git ls-files -z -co --exclude-standard | while IFS= read -r -d '' file; do
    [ -e "$file" ] && printf '%s\0' "$file"
done | xargs -0 cp --parents -t "$work/tree") || { echo "build_race: the copy of the sources failed"; exit 2; }
git -C "$work/tree" init -q && git -C "$work/tree" add -A || { echo "build_race: git init failed"; exit 2; }

# Reference from one make alone
if ! run_make "$@" > "$work/single.log" 2>&1; then
    tail -20 "$work/single.log"
    echo "build_race: FAIL, a single make failed ($work/single.log)"
    exit 1
fi
mv "$work/tree/build" "$work/single"

# Two makes started together, each try on an empty build folder
current=0
for try in $(seq 1 "$tries"); do
    rm -rf "$work/tree/build"
    run_make "$@" > "$work/first.log" 2>&1 &
    first=$!
    run_make "$@" > "$work/second.log" 2>&1 &
    second=$!
    wait $first
    first_status=$?
    wait $second
    second_status=$?
    diff -r "$work/single" "$work/tree/build" > "$work/diff.txt" 2>&1
    differ=$(grep -c "^\(Only in\|Files\|diff\)" "$work/diff.txt")
    current=$((current + $(cat "$work/first.log" "$work/second.log" | grep -c " is current$")))
    if [ $first_status -ne 0 ] || [ $second_status -ne 0 ] || [ "$differ" -ne 0 ]; then
        echo "build_race: try $try: makes exit $first_status and $second_status, $differ differences" \
             "from a single make's build"
        grep -h -m3 -iE "error|cannot|no such|failed" "$work/first.log" "$work/second.log" | cut -c1-140
        head -5 "$work/diff.txt"
        echo "build_race: FAIL at try $try of $tries (logs in $work)"
        exit 1
    fi
done
echo "build_race: PASS, $tries of $tries tries with two makes gave a single make's build," \
     "$current waits found the target current"
