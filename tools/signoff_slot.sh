#!/bin/bash
# ----------------------------------------------------------------------------
# signoff_slot.sh
# Runs a command in one of a few slots
# ----------------------------------------------------------------------------

# tools/signoff_slot.sh COUNT COMMAND... waits for one of COUNT slots under
# build/slots and runs the command while it holds it, so that no more than
# COUNT whole sign-offs run side by side. Exits with the command's status.

set -uo pipefail

count=$1
shift
mkdir -p build/slots

waited=0
while true; do
  for slot in $(seq 1 "$count"); do
    flock -n -E 200 "build/slots/$slot" "$@"
    status=$?
    if [ $status -ne 200 ]; then
      exit $status
    fi
  done
  if [ $waited -eq 0 ]; then
    echo "waiting for a sign-off slot: $*"
    waited=1
  fi
  sleep 20
done
