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
    ECO_SDC="constraints/$ECO_LEVEL.$mode.sdc" ECO_OUT="$out" $ECO_COMMAND flow/common/eco_swap.tcl > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || ! grep -q "^eco $step: " "$log"; then
    tail -5 "$log"
    echo "eco: $kind $step in $mode at $corner failed (exit $code), see $log"
    return 1
  fi
  grep "^eco $step: [^ ]* ends\|^eco $step: [0-9]* swaps\|^eco verify: .* WNS" "$log" | sed "s/^eco $step:/eco $step: $kind $mode $corner:/"
}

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
