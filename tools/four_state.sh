#!/bin/bash
# ----------------------------------------------------------------------------
# four_state.sh
# Four-state simulation of the testbench's short case
# ----------------------------------------------------------------------------

# Run from the repository root, with an optional seed. The bench fails when a
# control output is unknown at a sampled edge after the reset has acted.

set -euo pipefail

seed=${1:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
design=${DESIGN_JSON:-design.json}
out=${FOUR_STATE_DIR:-build/four_state}
mkdir -p $out

# Sources, then the SRAM model and the bench
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design > $out/files.f
echo ${SRAM_MODEL:-tb/fakeram7_256x256.sv} >> $out/files.f
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design >> $out/files.f
echo "-v $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $out/files.f

# The implementation's clock period
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)

# Simulation from unknown state. The simulator exits with 1 on a failed
# assertion, which the bench's last line does not show.
status=0
poppy sim -f $out/files.f --top yushan_est_tb --seed $seed \
  +test=short +four_state +period_ns=$period > $out/sim.log 2> $out/sim.err || status=$?
grep -v '^- ' $out/sim.log | tail -n 20

last=$(tail -n 1 $out/sim.log)
if [ "$last" != "BENCH PASS" ] || [ $status -ne 0 ]; then
  echo "four-state run failed (exit $status), see $out/sim.log and $out/sim.err"
  exit 1
fi
