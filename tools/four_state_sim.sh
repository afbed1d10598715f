#!/bin/sh
# ============================================================================
# four_state_sim.sh : four-state simulation of a file list
# ============================================================================
# Usage: four_state_sim.sh FILELIST TOP LOG [simulator arguments]

set -u
: "${FLOW_HOME:=/opt/orfs/flow}"
list=$1
top=$2
log=$3
shift 3

poppy sim -f "$list" -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -nospecify --top "$top" --seed 1 --threads 4 "$@" > "$log" 2>&1
