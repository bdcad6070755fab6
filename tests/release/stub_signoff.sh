#!/bin/bash
# ----------------------------------------------------------------------------
# stub_signoff.sh
# Stand-in sign-off command for the release machinery test
# ----------------------------------------------------------------------------

# Files in RELEASE_TEST_CONTROL steer each configuration: hold_NAME keeps
# the stub running until it is removed, fail_NAME makes it fail.

set -uo pipefail

control=${RELEASE_TEST_CONTROL:?}
config=${2:?}
name=$(basename "$config" .toml)

echo "$name $*" >> "$control/calls"

# Sign-offs side by side
mkdir -p "$control/running"
touch "$control/running/$name.$$"
(
  flock 8
  ls "$control/running" | wc -l >> "$control/side_by_side"
) 8> "$control/running.lock"
touch "$control/started_$name"

waited=0
while [ -e "$control/hold_$name" ]; do
  sleep 0.2
  waited=$((waited + 1))
  if [ $waited -gt 1500 ]; then
    rm -f "$control/running/$name.$$"
    echo "stub sign-off of $name: held too long"
    exit 3
  fi
done
rm -f "$control/running/$name.$$"

if [ -e "$control/fail_$name" ]; then
  echo "stub sign-off of $name: fail"
  exit 1
fi
echo "stub sign-off of $name: pass"
