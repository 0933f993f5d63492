#!/usr/bin/env bash
# ==============================================================================
# build_lock.sh  One make at a time on a shared target
# ==============================================================================
# Sourced first in a recipe of several commands, which then hold the lock until their shell ends, or run before a
# single command: bash scripts/build_lock.sh COMMAND... Make exports the target and its prerequisites.

lock_target=${BUILD_TARGET:?build_lock: make exports no BUILD_TARGET}
mkdir -p build/locks && exec 9> "build/locks/${lock_target//\//-}.lock" && flock 9 || exit 1

# A make that waited finds the target newer than every prerequisite when another one built it meanwhile. A missing
# prerequisite prints to find's output too, and the target is made again, as it is under make -B.
lock_flags=${MAKEFLAGS%% *}
[[ $lock_flags == -* ]] && lock_flags=
if [[ $lock_flags != *B* ]] && [ -e "$lock_target" ] &&
    [ -z "$(find ${BUILD_PREREQUISITES:-.} -newer "$lock_target" 2>&1)" ]; then
    echo "$lock_target is current"
    exit 0
fi

[ $# -eq 0 ] || exec "$@"
