#!/usr/bin/env bash
# runs every check of a landing and ends with one summary line; a step that cannot run counts as failed

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci

step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# RTL, bench and proofs; they read no layout, so they run beside the two layout lanes. The sign-off groups take
# 6 cores here and 4 at the end of the derivative's lane, and each flow 4, to keep within the machine's 15
function_lane() {
  step function-tile signoff run signoff/catshark_tile.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_function_tile
  step function-top signoff run signoff/catshark.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_function_top
  step eco-bench make eco-bench
  step eco-bench-old make eco-bench-old
  step eco-formal make eco-formal
  step pair-bench make pair-bench
  step pair-bench-bad make pair-bench-bad
  step gating-bench make gating-bench
  step gating-bench-bad make gating-bench-bad
  step formal make formal
  step k4-function-tile signoff run signoff/catshark_k4_tile.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_function_k4_tile
  step k4-function-top signoff run signoff/catshark_k4.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_function_k4
  step k4-formal make k4-formal
  step k4-pair-bench make k4-pair-bench
  step coverage-tile signoff run signoff/catshark_tile.toml --only coverage -j 6 --out build/signoff/ci_coverage_tile
  step coverage-top signoff run signoff/catshark.toml --only coverage -j 6 --out build/signoff/ci_coverage_top
  step coverage-rev2 signoff run signoff/catshark_rev2.toml --only coverage -j 6 --out build/signoff/ci_coverage_rev2
  echo "lane done"
}

# the derivative's layouts: the tile and the top through detailed routing, and the routed top's proof
derivative_lane() {
  step k4-tile-flow make k4-tile-route k4-tile-gds
  step k4-tile-early make k4-tile-early
  step k4-tile-layout-checks make k4-tile-layout-checks
  step k4-tile-equiv make k4-tile-equiv
  step k4-top-place make k4-place
  step k4-top-early make k4-early
  step k4-top-route make k4-route
  step k4-top-equiv-layout make k4-top-equiv-layout K4_LAYOUT_STAGE=route

  # groups that read no layout, here to shorten the function lane
  step function-rev2 signoff run signoff/catshark_rev2.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_function_rev2
  step k4-coverage-tile signoff run signoff/catshark_k4_tile.toml --only coverage -j 4 --out build/signoff/ci_coverage_k4_tile
  step k4-coverage-top signoff run signoff/catshark_k4.toml --only coverage -j 4 --out build/signoff/ci_coverage_k4
  echo "lane done"
}

layout_lane() {
  step tile-flow make tile-route tile-gds tile-views
  step tile-early make tile-early
  step tile-floorplan make -f scripts/checks.mk check-floorplan-tile
  step tile-vt make -f scripts/checks.mk check-vt-tile
  step tile-results python3 scripts/check_flow.py catshark_tile build/catshark_tile
  step tile-scan make scan-shift-tile
  step tile-xcheck make xcheck-tile
  step gds-same-bad make -f scripts/checks.mk check-gds-same-bad

  # the top is revision 2's, laid out by the top's own flow from the patched RTL
  local rev2_checks="CHECK_TOP_DEF=build/catshark_rev2/placed.def CHECK_OUT=build/checks_rev2"
  step rev2-flow make rev2-route rev2-gds
  step rev2-early make rev2-early
  step rev2-floorplan make -f scripts/checks.mk check-floorplan-top $rev2_checks
  step rev2-vt make -f scripts/checks.mk check-vt-top $rev2_checks
  step rev2-chain-pins make -f scripts/checks.mk check-chain-pins $rev2_checks
  step rev2-seam-deck make -f scripts/checks.mk check-seam-deck $rev2_checks SEAM_GDS=build/catshark_rev2/final.gds
  step rev2-results python3 scripts/check_flow.py catshark_rev2 build/catshark_rev2
  step rev2-scan make rev2-scan-shift
  step rev2-xcheck make rev2-xcheck

  step own-bad-inputs make -f scripts/checks.mk check-flow-bad-inputs
  step abutment-bad-inputs make -f scripts/checks.mk check-abutment-bad-inputs
  step seam-deck-bad-inputs make -f scripts/checks.mk check-seam-deck-bad-inputs
  step chain-hop-bad-inputs make chain-hop-bad-inputs
  step handoff-bad-inputs make handoff-bad

  step equiv-tile make equiv-tile
  step equiv-rev2 make equiv-rev2
  step equiv-rev2-layout make equiv-rev2-layout
  echo "lane done"
}

# both lanes read the patched copies, so they are made once ahead of them
{
  step model python3 model/test_model.py
  step eco-sources make eco-sources
  step k4-sources make k4-sources
  echo "lane done"
} > build/ci/lane_start.txt
cat build/ci/lane_start.txt

function_lane > build/ci/lane_function.txt &
function_pid=$!
derivative_lane > build/ci/lane_derivative.txt &
derivative_pid=$!
layout_lane | tee build/ci/lane_layout.txt
wait "$function_pid" "$derivative_pid"
cat build/ci/lane_function.txt build/ci/lane_derivative.txt

# a lane that stopped before its last step counts as a failed step
failed_names=()
for lane in start function layout derivative; do
  file=build/ci/lane_${lane}.txt
  if [ "$(tail -n 1 "$file")" != "lane done" ]; then
    failed_names+=("lane-$lane")
  fi
  failed_names+=($(sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' "$file"))
done
passed=$(cat build/ci/lane_*.txt | grep -c '^PASS  ')
failed=${#failed_names[@]}

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
