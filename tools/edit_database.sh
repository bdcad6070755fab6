#!/bin/bash
# ----------------------------------------------------------------------------
# edit_database.sh
# Runs a database edit script in laypnr
# ----------------------------------------------------------------------------

# Run from the repository root: tools/edit_database.sh SCRIPT. The script
# finds the stage databases through flow/settings.tcl, in BUILD_DIR or
# build/yushan_est, and its log goes beside them.

set -euo pipefail

script=$1
build=${BUILD_DIR:-build/yushan_est}
log=$build/logs/$(basename "$script" .tcl).log
mkdir -p "$build/logs"

# One thread, since edits run beside other jobs
BUILD_DIR=$build THREADS=${THREADS:-1} \
  PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} \
  laypnr -exit "$script" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
grep -v '^read ' "$log" | tail -n 5
