#!/bin/sh
# ============================================================================
# run.sh : four-state reset check of node_cache
# ============================================================================
# Extra arguments go to the simulator, for example +reset_edges=0.

set -u
: "${FLOW_HOME:=/opt/orfs/flow}"
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${X_RESET_OUT:-/var/cache/nc/x_reset}
mkdir -p "$out"
cd "$root" || exit 1

poppy sim -f tests/x_reset/files.f -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" -nospecify --top x_reset_tb --seed 1 --threads 4 "$@" > "$out/x_reset.log" 2>&1
status=$?
tail -n 20 "$out/x_reset.log"

if [ $status -ne 0 ]; then
  echo "x_reset: FAIL (simulator exit $status)"
  exit 1
fi
if ! grep -q "^x_reset: 0 unknown samples" "$out/x_reset.log"; then
  echo "x_reset: FAIL"
  exit 1
fi
echo "x_reset: PASS"
