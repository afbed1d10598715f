#!/bin/sh
# ============================================================================
# run.sh : four-state reset check of node_cache
# ============================================================================
# Extra arguments go to the simulator, for example +reset_edges=0.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${X_RESET_OUT:-$root/build/checks/x_reset}
mkdir -p "$out"
cd "$root" || exit 1

tools/four_state_sim.sh tests/x_reset/files.f x_reset_tb "$out/x_reset.log" "$@"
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
