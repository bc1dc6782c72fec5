#!/usr/bin/env bash
# ======================================================================
# run.sh  Build and run the back-end unit testbenches
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=build/back
mkdir -p "$BUILD"

run_bench() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-UNUSEDPARAM -j 2 \
    --Mdir "$BUILD/${top}_obj" -o sim --top-module "$top" "$@" > "$BUILD/${top}_build.log" 2>&1 \
    || { echo "$top: build failed, see $BUILD/${top}_build.log"; return 1; }
  "$BUILD/${top}_obj/sim" > "$BUILD/${top}.log" 2>&1 || true
  grep -E "^${top}:" "$BUILD/${top}.log" || true
  if tail -n 20 "$BUILD/${top}.log" | grep -qx "PASS"; then
    return 0
  fi
  echo "$top: FAIL, see $BUILD/${top}.log"
  return 1
}

status=0
run_bench lane_tb rtl/rfe_pkg.sv rtl/rfe_demosaic_lane.sv tb/unit/back/lane_tb.sv || status=1
run_bench ring_tb rtl/rfe_ring_node.sv tb/unit/back/ring_tb.sv || status=1
exit $status
