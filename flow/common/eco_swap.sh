#!/bin/bash
# Timing ECO on the routed level

set -u
dir=$ECO_DIR
mkdir -p "$dir"
rm -f "$dir"/*.tsv "$dir"/*.log
export ECO_SWAPS=$dir/swaps.tsv
touch "$ECO_SWAPS"

# Run one step in a session of one mode and one corner
session() {
  local step=$1 kind=$2 corner=$3 mode=$4 out=$5
  shift 5
  local libs=ECO_LIBS_$corner
  local target=ECO_${kind^^}_TARGET
  local floor=ECO_${kind^^}_FLOOR
  local ratio=ECO_${kind^^}_COST_RATIO
  local log=$dir/$kind.$step.$mode.$corner.log
  env "$@" ECO_STEP="$step" ECO_KIND="$kind" ECO_CORNER="$corner" ECO_MODE="$mode" ECO_LIBS="${!libs}" \
    ECO_TARGET="${!target}" ECO_FLOOR="${!floor}" ECO_COST_RATIO="${!ratio}" \
    ECO_SDC="${ECO_CONSTRAINTS:-constraints}/$ECO_LEVEL.$mode.sdc" ECO_OUT="$out" $ECO_COMMAND flow/common/eco_swap.tcl > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || ! grep -q "^eco $step: " "$log"; then
    tail -5 "$log"
    echo "eco: $kind $step in $mode at $corner failed (exit $code), see $log"
    return 1
  fi
  grep "^eco $step: [^ ]* ends\|^eco $step: [0-9]* swaps\|^eco verify: .* WNS\|^eco clock: " "$log" | sed "s/^eco $step:/eco $step: $kind $mode $corner:/"
}

# Pick how many clock groups to swap, from the tables of two corners or of two modes
choose_groups() {
  python3 - "$@" <<'PYTHON'
import sys
rule, first, second, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
def table(name):
    return [[float(value) for value in line.split("\t")] for line in open(name) if line.strip()]
a, b = table(first), table(second)
if rule == "balance":
    # The least of the worst offset between the top's registers and the tiles' at the two corners
    errors = [max(abs(x[1] - x[2]), abs(y[1] - y[2])) for x, y in zip(a, b)]
    best = min(range(len(errors)), key=lambda count: (errors[count], count))
    print(best, "%.1f" % errors[best])
elif rule == "shift":
    # The fewest groups that bring the shift latency within the limit of the functional one
    base = a[-1][1]
    gaps = [row[1] - base for row in b]
    best = next((count for count, gap in enumerate(gaps) if gap <= limit), len(gaps) - 1)
    print(best, "%.1f" % gaps[best])
else:
    # The fewest groups on the functional path that bring the functional latency within the limit of the shift one
    shift = b[-1][1]
    gaps = [shift - row[1] for row in a]
    best = next((count for count, gap in enumerate(gaps) if gap <= limit), len(gaps) - 1)
    print(best, "%.1f" % gaps[best])
PYTHON
}

# Keep the swaps of the chosen groups
keep_groups() {
  awk -F '\t' -v count="$1" '$1 <= count { print $2 "\t" $3 "\t" $4 }' "$2" >> "$ECO_SWAPS"
}

export ECO_CLOCK_TARGET=0 ECO_CLOCK_FLOOR=0 ECO_CLOCK_COST_RATIO=0

# Balance the top's registers with the tiles' at SS and FF by faster clock cells at the root of the top's tree
if [ -n "${ECO_BALANCE_GROUPS:-}" ]; then
  for corner in SS FF; do
    session clock clock $corner func "$dir/balance.$corner.tsv" ECO_CLOCK=clk ECO_CLOCK_GROUPS="$ECO_BALANCE_GROUPS" || exit 1
  done
  read count error < <(choose_groups balance "$dir/balance.SS.tsv" "$dir/balance.FF.tsv" 0) || exit 1
  keep_groups "$count" "$dir/balance.SS.tsv.swaps"
  echo "eco clock: $count balance groups swapped, top and tiles $error ps apart at worst"
fi

# Bring the shift latency at FF near the functional one by faster cells on the test clock's path
if [ -n "${ECO_SHIFT_GROUPS:-}" ]; then
  session clock clock FF func "$dir/latency.func.tsv" ECO_CLOCK=clk ECO_CLOCK_GROUPS="" || exit 1
  session clock clock FF shift "$dir/latency.shift.tsv" ECO_CLOCK=shift_clk0 ECO_CLOCK_GROUPS="$ECO_SHIFT_GROUPS" || exit 1
  read count gap < <(choose_groups shift "$dir/latency.func.tsv" "$dir/latency.shift.tsv" "$ECO_SHIFT_LATENCY_TARGET") || exit 1
  keep_groups "$count" "$dir/latency.shift.tsv.swaps"
  echo "eco clock: $count shift groups swapped, shift latency at FF $gap ps over the functional one"

  # Where the test clock's path has no faster cell left, take the functional path slower by as little as serves
  if [ -n "${ECO_FUNCTION_GROUPS:-}" ] && awk -v gap="$gap" -v limit="$ECO_SHIFT_LATENCY_TARGET" 'BEGIN { exit !(gap > limit) }'; then
    session clock hold FF shift "$dir/latency.shift.kept.tsv" ECO_CLOCK=shift_clk0 ECO_CLOCK_GROUPS="" || exit 1
    session clock hold FF func "$dir/latency.function.tsv" ECO_CLOCK=clk ECO_CLOCK_GROUPS="$ECO_FUNCTION_GROUPS" || exit 1
    read count gap < <(choose_groups function "$dir/latency.function.tsv" "$dir/latency.shift.kept.tsv" "$ECO_SHIFT_LATENCY_TARGET") || exit 1
    keep_groups "$count" "$dir/latency.function.tsv.swaps"
    echo "eco clock: $count functional groups slowed, shift latency at FF $gap ps over the functional one"
  fi
fi

# Mend hold at FF, guarding setup at SS, then setup at SS, guarding hold at FF
for kind in hold setup; do
  if [ $kind = hold ]; then own=FF; other=SS; else own=SS; other=FF; fi

  # Find the short ends in every mode
  found=""
  for mode in $ECO_MODES; do
    session find $kind $own "$mode" "$dir/$kind.found.$mode.tsv" || exit 1
    found="$found $dir/$kind.found.$mode.tsv"
  done

  # Measure the other check through the cells on their paths
  guards=""
  for mode in $ECO_MODES; do
    session guard $kind $other "$mode" "$dir/$kind.guard.$mode.tsv" ECO_FOUND="$found" || exit 1
    guards="$guards $dir/$kind.guard.$mode.tsv"
  done

  # Choose the swaps mode by mode, each on top of the last
  for mode in $ECO_MODES; do
    session choose $kind $own "$mode" "$dir/$kind.swaps.$mode.tsv" ECO_GUARDS="$guards" \
      ECO_FOUND_MODE="$dir/$kind.found.$mode.tsv" || exit 1
    cp "$dir/$kind.swaps.$mode.tsv" "$ECO_SWAPS"
  done
done

# Time every mode at both corners with the swaps in place
status=0
for mode in $ECO_MODES; do
  for corner in SS FF; do
    session verify hold "$corner" "$mode" /dev/null || status=1
  done
done
echo "eco: $(wc -l < "$ECO_SWAPS") swaps"
exit $status
