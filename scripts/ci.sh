#!/bin/bash
# Landing checks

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

# Check the function at both levels
step signoff-function-xbar_tile signoff run signoff/xbar_tile.toml -j "${threads}" --only lock,design,bench,coverage,mutants --out build/signoff/ci_xbar_tile_function
step signoff-function-xbar signoff run signoff/xbar.toml -j "${threads}" --only lock,design,bench,coverage,mutants --out build/signoff/ci_xbar_function

# Check the function of release 1.1 on its patched sources
step drops-sources make drops-sources
step signoff-function-xbar_drops signoff run signoff/xbar_drops.toml -j "${threads}" --only lock,design,bench,coverage,mutants --out build/signoff/ci_drops_function

# Run the flow at full size as far as it goes
step flow make ci-flow THREADS="${threads}"

# Show the flow check failing on a bad routed top
step flow-check-bad-input make flow-check-bad LEVEL=xbar THREADS="${threads}"

# Prove the last netlist of each level equal to its RTL
step equivalence-xbar_tile make equivalence LEVEL=xbar_tile THREADS="${threads}"
step equivalence-xbar make equivalence LEVEL=xbar THREADS="${threads}"

# Apply the drop counters to the routed top, check the patched netlist, and prove it against the patched RTL
step drops-place make drops-place-check THREADS="${threads}"
step drops-equivalence make drops-equivalence DROPS_NETLIST=build/eco/drops/apply/patched.v THREADS="${threads}"

# Check constraints and taps on each placed level
step early-xbar_tile signoff run signoff/xbar_tile.toml -j "${threads}" --early build/xbar_tile/results/3_place.def --out build/signoff/ci_xbar_tile_early
step early-xbar signoff run signoff/xbar.toml -j "${threads}" --early build/xbar/results/3_place.def --out build/signoff/ci_xbar_early

# Hold the placed layouts to the floorplan and scan targets
step floorplan-targets make check-floorplan
step floorplan-check-bad-input make check-floorplan-bad

echo
if [ ${failed} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
