#!/usr/bin/env bash
# Steps of continuous integration (ci) and of the sign-off run (signoff). Each step runs even when
# an earlier one fails, except where it needs that step's output, and the last lines count them.
set -uo pipefail
cd "$(dirname "$0")/.."

run="${1:-ci}"
jobs="${JOBS:-8}"
build="${BUILD:-build}"

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Function
step "model tests" python3 -m pytest -q tests
if [ "$run" = ci ]; then
  step "sign-off: lock, design, bench, coverage, mutants" \
    signoff run signoff/stereo_occ.toml --only lock,design,bench,coverage,mutants -j "$jobs" \
    --out "$build/signoff/ci-function"
fi
step "four-state run from reset" make --no-print-directory xcheck

# Flow at full size, from synthesis to the GDS
step "flow to the GDS" make --no-print-directory final THREADS="$jobs"
if [ -f "$build/place/stereo_occ.def" ]; then
  step "sign-off: early, on the placed DEF" \
    signoff run signoff/stereo_occ.toml --early "$build/place/stereo_occ.def" -j "$jobs" --out "$build/signoff/ci-early"
  step "floorplan and scan targets" make --no-print-directory check-floorplan
  step "scan shift through every chain" make --no-print-directory scan-shift
fi
if [ -f "$build/final/summary.rpt" ]; then
  step "flow results against signoff/pending" make --no-print-directory check-flow
  step "equivalence of the last netlist with the RTL" make --no-print-directory equivalence-final
  step "clock insertion delay and skew" make --no-print-directory check-clock CLOCK_STAGE=route
  step "SLVT share" make --no-print-directory check-vt VT_INPUTS="$build/final/stereo_occ.def"
  step "own checks on bad inputs" make --no-print-directory check-cases
else
  step "final stage (missing, so its checks did not run)" false
fi

# Whole sign-off, on the routed design
if [ "$run" = signoff ]; then
  step "sign-off" signoff run signoff/stereo_occ.toml --record -j "$jobs"
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
