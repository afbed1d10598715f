#!/bin/sh
# ============================================================================
# run.sh : four-state reset check of node_cache
# ============================================================================
# Both release orders are simulated. Extra arguments go to the simulator,
# for example +reset_edges=0.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${X_RESET_OUT:-$root/build/checks/x_reset}
mkdir -p "$out"
cd "$root" || exit 1

failed=0
for order in apb_first core_first; do
  log=$out/x_reset_$order.log
  tools/four_state_sim.sh tests/x_reset/files.f x_reset_tb "$log" +order=$order "$@"
  status=$?
  echo "--- $order"
  tail -n 20 "$log"

  if [ $status -ne 0 ]; then
    echo "x_reset $order: FAIL (simulator exit $status)"
    failed=1
  elif ! grep -q "^x_reset: 0 unknown samples" "$log"; then
    echo "x_reset $order: FAIL"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "x_reset: FAIL"
  exit 1
fi
echo "x_reset: PASS"
