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

# One build of the back end, run over stripe edges, stalls and drain checks
BACK_SOURCES="rtl/rfe_pkg.sv rtl/rfe_window_network.sv rtl/rfe_demosaic_lane.sv rtl/rfe_pixel_out.sv rtl/rfe_halo_port.sv tb/unit/back/backend_tb.sv"
run_bench backend_tb $BACK_SOURCES || status=1
while read -r args; do
  "$BUILD/backend_tb_obj/sim" $args > "$BUILD/backend_tb.log" 2>&1 || true
  grep -E "^backend_tb|^block rate|^drain" "$BUILD/backend_tb.log" || true
  tail -n 20 "$BUILD/backend_tb.log" | grep -qx "PASS" || { echo "backend_tb $args: FAIL"; status=1; }
done <<'CASES'
+cols=6 +rows=3 +mode=0 +first_col +last_col
+cols=2 +rows=4 +mode=0 +first_col +last_col
+cols=2 +rows=4 +mode=0
+cols=7 +rows=4 +mode=1 +first_col +last_col +seed=3
+cols=5 +rows=4 +mode=1 +seed=4
+cols=2 +rows=6 +mode=1 +first_col +last_col +seed=5
+cols=12 +rows=5 +mode=1 +first_col +seed=8
+cols=6 +rows=3 +mode=2 +first_col +last_col +seed=6
+cols=6 +rows=3 +mode=2 +seed=7
CASES
exit $status
