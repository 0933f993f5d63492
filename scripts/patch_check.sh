#!/usr/bin/env bash
# ==============================================================================
# patch_check.sh  Revision patches must apply exactly to the sources
# ==============================================================================
set -uo pipefail

root=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel) || exit 2

# Patches named on the command line, files or folders, else those of eco/
patches=()
for target in "${@:-$root/eco}"; do
    target=${target%/}
    if [ -d "$target" ]; then
        found=("$target"/*.patch)
        if [ ! -e "${found[0]}" ]; then
            echo "patch_check: no patch in $target"
            exit 2
        fi
        patches+=("${found[@]}")
    elif [ -f "$target" ]; then
        patches+=("$target")
    else
        echo "patch_check: $target is missing"
        exit 2
    fi
done

# Tracked files as they stand in the working tree
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/tree"
git -C "$root" ls-files -z | (cd "$root" && xargs -0 cp --parents -t "$work/tree") || {
    echo "patch_check: the working tree could not be copied"
    exit 2
}

# Each patch on a fresh copy; patch exits with success on an offset, so any line other than
# "patching file" counts as a failure
failed=0
for patch_file in "${patches[@]}"; do
    name=${patch_file#"$root"/}
    hunks=$(grep -c '^@@ ' "$patch_file")
    rm -rf "$work/copy"
    cp -a "$work/tree" "$work/copy"
    patch -p1 -d "$work/copy" --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
        -i "$(realpath "$patch_file")" < /dev/null > "$work/patch.log" 2>&1
    status=$?
    files=$(grep -c '^patching file ' "$work/patch.log")
    problems=$(grep -v '^patching file ' "$work/patch.log")
    if [ "$status" -ne 0 ] || [ -n "$problems" ] || [ "$files" -eq 0 ] || [ "$hunks" -eq 0 ]; then
        failed=$((failed + 1))
        echo "FAIL $name: patch exit $status, $files files, $hunks hunks"
        awk '/^patching file /{file = $3; next} {print "    " (file == "" ? "" : file ": ") $0}' "$work/patch.log"
    else
        echo "PASS $name: $files files, $hunks hunks, no fuzz and no offset"
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "patch_check: FAIL, $failed of ${#patches[@]} patches do not apply exactly"
    exit 1
fi
echo "patch_check: PASS, ${#patches[@]} of ${#patches[@]} patches apply exactly"
