#!/usr/bin/env bash
# ======================================================================
# run.sh  Build and run the front-end unit testbenches
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=build/front/unit
mkdir -p "$BUILD"

run_bench() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --Mdir "$BUILD/${top}_obj" -o sim --top-module "$top" "$@" > "$BUILD/${top}_build.log" 2>&1 \
    || { echo "$top: build failed, see $BUILD/${top}_build.log"; return 1; }
  "$BUILD/${top}_obj/sim" > "$BUILD/${top}.log" 2>&1 || true
  grep -E "^decoder:|^parser:|BENCH" "$BUILD/${top}.log" | head -20 || true
  if tail -n 5 "$BUILD/${top}.log" | grep -qx "BENCH PASS"; then
    return 0
  fi
  echo "$top: FAIL, see $BUILD/${top}.log"
  return 1
}

status=0
run_bench rfe_sample_store_tb rtl/rfe_pkg.sv rtl/rfe_sample_store.sv tb/unit/front/rfe_sample_store_tb.sv || status=1
run_bench rfe_plane_decoder_tb rtl/rfe_pkg.sv rtl/rfe_plane_decoder.sv tb/unit/front/rfe_plane_decoder_tb.sv || status=1
run_bench rfe_header_parser_tb rtl/rfe_pkg.sv rtl/rfe_header_parser.sv tb/unit/front/rfe_header_parser_tb.sv || status=1
exit $status
