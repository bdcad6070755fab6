#!/bin/bash
# ----------------------------------------------------------------------------
# sram_duty.sh
# SRAM enable duty of one testbench run
# ----------------------------------------------------------------------------

# Usage, from the repository root: tools/sram_duty.sh SOURCE TEST [PERIOD_NS]
# SOURCE holds the patched rtl/ and tb/ of a release.

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 SOURCE TEST [PERIOD_NS]"
  exit 2
fi
source=$1
test=$2
period=${3:-0.88888}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${DUTY_DIR:-build/duty}/$test
mkdir -p $out

# Sources in design order, the timed SRAM model, the bench and the counters
python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
  | sed "s#^#$source/#" > $out/files.f
echo tb/fakeram7_256x256_timed.sv >> $out/files.f
echo $source/tb/yushan_est_tb.sv >> $out/files.f
echo tests/duty/sram_duty.sv >> $out/files.f
echo "-v $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $out/files.f

status=0
poppy sim --threads ${THREADS:-4} -f $out/files.f --top yushan_est_tb --seed 1 \
  +test=$test +period_ns=$period > $out/sim.log 2> $out/sim.err || status=$?

# The counters print after the bench's last line
last=$(grep -v -e '^- ' -e '^SRAM_DUTY ' $out/sim.log | tail -n 1)
if [ "$last" != "BENCH PASS" ] || [ $status -ne 0 ]; then
  echo "run $test failed (exit $status, last line '$last'), see $out/sim.log and $out/sim.err"
  exit 1
fi

grep '^SRAM_DUTY ' $out/sim.log > $out/duty.txt || true
lines=$(wc -l < $out/duty.txt)
if [ $lines -ne 9 ]; then
  echo "run $test printed $lines SRAM duty lines instead of 9, see $out/sim.log"
  exit 1
fi

# Table
awk -v test=$test '
  BEGIN { printf "%-16s %10s %10s %8s\n", "SRAM (" test ")", "cycles", "ce high", "duty" }
  {
    parts = split($2, path, ".")
    name = path[parts - 1]
    if ($4 == 0) { bad = 1; next }
    printf "%-16s %10d %10d %7.2f%%\n", name, $4, $6, 100 * $6 / $4
  }
  END { if (bad) { print "a counter saw no cycle after the reset"; exit 1 } }
' $out/duty.txt
