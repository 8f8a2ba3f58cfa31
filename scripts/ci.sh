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

# Run a step with its output in a log of its own, for the steps that run beside the flow
rm -rf build/ci
mkdir -p build/ci
background_threads=${BACKGROUND_THREADS:-4}
logged() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/${name}.log" 2>&1; then
    echo "passed in $((SECONDS - start)) s" > "build/ci/${name}.result"
  else
    echo "FAILED in $((SECONDS - start)) s" > "build/ci/${name}.result"
  fi
}

# Count a step that ran beside the flow, and show the end of its log
collect() {
  local name=$1
  echo "=== ${name}: ran beside the flow"
  tail -n 25 "build/ci/${name}.log"
  local result
  result=$(cat "build/ci/${name}.result" 2> /dev/null || echo "FAILED, no result")
  echo "=== ${name}: ${result}"
  case ${result} in
    passed*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)); failures+=("${name}") ;;
  esac
}

# Write the patched sources of release 1.1 and those of the 1.75 GHz grade, which their function checks and flows read
step drops-sources make drops-sources
step g1750-sources make g1750-sources

# Check the function of both levels and of release 1.1 beside the flow, on threads of their own
# They read only the sources and the design files, so they share nothing with the flow's build.
(
  logged signoff-function-xbar_tile signoff run signoff/xbar_tile.toml -j "${background_threads}" --only lock,design,bench,coverage,mutants --out build/signoff/ci_xbar_tile_function
  logged signoff-function-xbar signoff run signoff/xbar.toml -j "${background_threads}" --only lock,design,bench,coverage,mutants --out build/signoff/ci_xbar_function
) &
levels_pid=$!
(
  logged signoff-function-xbar_drops signoff run signoff/xbar_drops.toml -j "${background_threads}" --only lock,design,bench,coverage,mutants --out build/signoff/ci_drops_function
) &
drops_pid=$!

# Take the 1.75 GHz grade's two levels through routing and its checks beside the release's flow
(
  logged g1750-flow make g1750-ci-flow THREADS="${threads}"
  logged g1750-equivalence-xbar_tile make g1750-equivalence LEVEL=xbar_tile THREADS="${threads}"
  logged g1750-equivalence-xbar make g1750-equivalence LEVEL=xbar THREADS="${threads}"
  logged g1750-early-xbar_tile signoff run signoff/xbar_tile_1750.toml -j "${background_threads}" \
    --early build/g1750/xbar_tile/results/3_place.def --out build/signoff/ci_g1750_tile_early
  logged g1750-early-xbar signoff run signoff/xbar_1750.toml -j "${background_threads}" \
    --early build/g1750/xbar/results/3_place.def --out build/signoff/ci_g1750_early
  logged g1750-floorplan-targets make g1750-check-floorplan
) &
grade_pid=$!
(
  logged signoff-function-xbar_tile_1750 signoff run signoff/xbar_tile_1750.toml -j "${background_threads}" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_g1750_tile_function
  logged signoff-function-xbar_1750 signoff run signoff/xbar_1750.toml -j "${background_threads}" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_g1750_function
  logged g1750-stand-in-bench make g1750-stand-in-bench
) &
grade_function_pid=$!

# Run the flow at full size as far as it goes
step flow make ci-flow THREADS="${threads}"

# Show the flow check failing on a bad routed top
step flow-check-bad-input make flow-check-bad LEVEL=xbar THREADS="${threads}"

# Prove the last netlist of each level equal to its RTL
step equivalence-xbar_tile make equivalence LEVEL=xbar_tile THREADS="${threads}"
step equivalence-xbar make equivalence LEVEL=xbar THREADS="${threads}"

# Apply the drop counters to the routed top and check the patched netlist, route and repair it, run the swap passes
# and write its final views, then prove the final netlist against the patched RTL
step drops-place make drops-place-check THREADS="${threads}"
step drops-final make drops-final THREADS="${threads}"
step drops-equivalence make drops-equivalence THREADS="${threads}"

# Check constraints and taps on each placed level
step early-xbar_tile signoff run signoff/xbar_tile.toml -j "${threads}" --early build/xbar_tile/results/3_place.def --out build/signoff/ci_xbar_tile_early
step early-xbar signoff run signoff/xbar.toml -j "${threads}" --early build/xbar/results/3_place.def --out build/signoff/ci_xbar_early

# Hold the placed layouts to the floorplan and scan targets
step floorplan-targets make check-floorplan
step floorplan-check-bad-input make check-floorplan-bad

# Collect the steps that ran beside the flow
wait "${levels_pid}" "${drops_pid}" "${grade_pid}" "${grade_function_pid}"
collect signoff-function-xbar_tile
collect signoff-function-xbar
collect signoff-function-xbar_drops
for name in g1750-flow g1750-equivalence-xbar_tile g1750-equivalence-xbar g1750-early-xbar_tile g1750-early-xbar \
  g1750-floorplan-targets signoff-function-xbar_tile_1750 signoff-function-xbar_1750 g1750-stand-in-bench; do
  collect "${name}"
done

echo
if [ ${failed} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
