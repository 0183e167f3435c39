#!/usr/bin/env bash
# ==============================================================================
# negative.sh : flat timing fails on broken inputs
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

stage=${1:-final}
out=build/flatsta/$stage/negative
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Each case runs the functional mode at the slow corner on the netlists and
# SPEFs of the full run, and passes only if flat timing fails for the reason
# named, so that a crash is never taken for the expected failure.
expect_failure() {
  local name=$1 reason=$2
  shift 2
  bash scripts/flat_sta.sh --stage "$stage" --modes func --corners slow --out "$out/$name" "$@" \
    > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q '^FLAT TIMING FAIL' "$out/$name.log" \
     && grep -Eq "$reason" "$out/$name.log"; then
    echo "PASS negative $name: flat timing fails ($reason)"
    return 0
  fi
  echo "FAIL negative $name: expected a failure matching '$reason' ($out/$name.log)"
  return 1
}

failed=0

# A database that is not there
expect_failure missing_database "missing input build/flatsta/absent.odb" \
  --tile-odb build/flatsta/absent.odb > "$out/missing_database.txt" || failed=$((failed + 1))

# One tile copy without its SPEF, clk cut to 378 ps of setup, and the sample
# budgets counted from a register inside a tile
expect_failure missing_spef "drivers without full parasitics, first: u_tile_3/" \
  --skip-spef u_tile_3 > "$out/missing_spef.txt" &
missing_spef=$!
expect_failure short_clock "setup slack -[0-9]" \
  --extra-sdc tests/flat_sta/short_clock.sdc > "$out/short_clock.txt" &
short_clock=$!
expect_failure tile_reference "port budgets of [0-9]+ ports count from u_tile_[0-9]+/.*, inside u_tile_[0-9]+," \
  --extra-sdc tests/flat_sta/tile_reference.sdc > "$out/tile_reference.txt" &
tile_reference=$!

wait $missing_spef     || failed=$((failed + 1))
wait $short_clock      || failed=$((failed + 1))
wait $tile_reference   || failed=$((failed + 1))

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
cases="missing_database missing_spef short_clock tile_reference"
for name in $cases; do
  cat "$out/$name.txt"
done
count=$(echo $cases | wc -w)
echo "negative flat timing: $((count - failed)) of $count cases fail as they should"
[ $failed -eq 0 ]
