#!/usr/bin/env bash
# ======================================================================
# signoff.sh  Full rebuild, sign-off runs and project scripts
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/signoff_logs
# Thread counts of the runs of record: the tile's run B13 was built with
# four threads and again with eight, to the same figures at the clock
# tree, route, ECO and skew steps; the top with eight up to its routing
# stage and fourteen from its swap ECO on (the hold stage routes the
# whole top again). A top route and a tile route do not fit side by side
# in 48 GB.
TILE_THREADS=${TILE_THREADS:-8}
TOP_PLACE_THREADS=${TOP_PLACE_THREADS:-8}
TOP_ROUTE_THREADS=${TOP_ROUTE_THREADS:-8}
TOP_ECO_THREADS=${TOP_ECO_THREADS:-14}
SIGNOFF_CORES=${SIGNOFF_CORES:-8}
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s)"
    tail -25 "$OUT/$name.log"
  fi
}

# ----------------------------------------------------------------------
# Tile to GDS and its sign-off
# ----------------------------------------------------------------------
step tile_build   make THREADS="$TILE_THREADS" tile-final tile-final-views tile-reports
step tile_signoff signoff run signoff/rfe_tile.toml -j "$SIGNOFF_CORES"

# ----------------------------------------------------------------------
# Top to GDS and its sign-off
# ----------------------------------------------------------------------
# The top's tree and routing read the routed tile's views
step top_place    make THREADS="$TOP_PLACE_THREADS" top-cts
step top_route    make THREADS="$TOP_ROUTE_THREADS" top-route top-reports
step top_build    make THREADS="$TOP_ECO_THREADS" top-final
step top_signoff  signoff run signoff/rfe_top.toml -j "$SIGNOFF_CORES"

# ----------------------------------------------------------------------
# Project scripts
# ----------------------------------------------------------------------
step skew         make tile-skew top-skew
step gds_cover    make gds-cover-tile gds-cover-top
step floorplan    make check-floorplan
step four_state   make xcheck-tile xcheck-top
step scan_shift   make scan-sim-tile scan-sim-top
step slvt_share   make slvt-share
step flat_timing  make flat-timing
step power        make power-tile power-top
step ir_sum       make ir-sum

# ----------------------------------------------------------------------
# Hand-off views and their checks
# ----------------------------------------------------------------------
step handoff      make handoff

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
