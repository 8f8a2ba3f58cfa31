#!/bin/bash
# Full sign-off from a clean build

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one step, count it, and go on
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# Build the tile, its views, then the top
step tile-layout make final LEVEL=xbar_tile THREADS="${threads}"
step tile-views make views LEVEL=xbar_tile THREADS="${threads}"
step top-layout make final LEVEL=xbar THREADS="${threads}"

# Sign off the tile first, since the top's check of its levels reads that run
step signoff-xbar_tile signoff run signoff/xbar_tile.toml -j "${threads}"
step signoff-xbar signoff run signoff/xbar.toml -j "${threads}"

# Power and static drop of both levels under sustained permutation unicast
step signoff-xbar_tile-unicast signoff run signoff/xbar_tile_unicast.toml -j "${threads}" --only power,ir --out build/signoff/xbar_tile_unicast
step signoff-xbar-unicast signoff run signoff/xbar_unicast.toml -j "${threads}" --only power,ir --out build/signoff/xbar_unicast

# Run the project's own checks
step own-checks make own-checks THREADS="${threads}"
step floorplan-targets make check-floorplan

# Release 1.1: apply the drop counters to the released top as a functional ECO, prove its netlist, sign it off and
# run the own checks on it
step drops-final make drops-final THREADS="${threads}"
step drops-equivalence make drops-equivalence THREADS="${threads}"
step signoff-xbar_drops signoff run signoff/xbar_drops.toml -j "${threads}"
step drops-own-checks make drops-own-checks THREADS="${threads}"

# Release 2.0: build the 1.75 GHz grade's tile and top, sign off the tile first, then the top against release 1.1's
# pins, and run the own checks on both
step g1750-tile-layout make g1750-final LEVEL=xbar_tile THREADS="${threads}"
step g1750-tile-views make g1750-views LEVEL=xbar_tile THREADS="${threads}"
step g1750-top-layout make g1750-final LEVEL=xbar THREADS="${threads}"
step signoff-xbar_tile_1750 signoff run signoff/xbar_tile_1750.toml -j "${threads}"
step signoff-xbar_1750 signoff run signoff/xbar_1750.toml -j "${threads}"
step g1750-own-checks make g1750-own-checks THREADS="${threads}"
step g1750-floorplan-targets make g1750-check-floorplan

echo
if [ ${failed} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
