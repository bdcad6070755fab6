#!/bin/bash
# ----------------------------------------------------------------------------
# stub_own.sh
# Stand-in own checks for the release machinery test
# ----------------------------------------------------------------------------

# hold_own_NAME in RELEASE_TEST_CONTROL keeps the checks running until it is
# removed, own_fail_NAME makes them fail.

set -uo pipefail

control=${RELEASE_TEST_CONTROL:?}
name=${1:?}

touch "$control/own_started_$name"
waited=0
while [ -e "$control/hold_own_$name" ]; do
  sleep 0.2
  waited=$((waited + 1))
  [ $waited -le 1500 ] || { echo "stub own checks of $name: held too long"; exit 3; }
done

if [ -e "$control/own_fail_$name" ]; then
  echo "stub own checks of $name: fail"
  exit 1
fi
echo "stub own checks of $name: pass"
