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

# Flow at full size, from synthesis to the GDS. Revision B starts from revision A's placement,
# and from there both revisions are built side by side, with half the threads each.
both_flows() {
  local half=$((jobs > 1 ? jobs / 2 : 1))
  make --no-print-directory final THREADS="$half" > "$build/flow_a.log" 2>&1 &
  local flow_a=$!
  make --no-print-directory revb-alone-final THREADS="$half" > "$build/flow_b.log" 2>&1 &
  local flow_b=$!
  local status=0
  wait $flow_a || status=1
  wait $flow_b || status=1
  sed 's/^/A: /' "$build/flow_a.log"
  sed 's/^/B: /' "$build/flow_b.log"
  return $status
}
step "flow to revision A's placement" make --no-print-directory place THREADS="$jobs"
if [ -f "$build/place/scan.v" ]; then
  step "flows of both revisions to the GDS" both_flows
fi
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

# Revision B
revb=(-D build="$build/revb" -D base="$build")
step "revision B: sign-off configuration against revision A's" make --no-print-directory check-revb-config
if [ -f "$build/revb/place/stereo_occ.def" ]; then
  step "revision B: sign-off early, on the placed DEF" \
    signoff run signoff/stereo_occ_revb.toml "${revb[@]}" --early "$build/revb/place/stereo_occ.def" -j "$jobs" \
    --out "$build/signoff/ci-revb-early"
  step "revision B: floorplan and scan targets, pins and memories of revision A" \
    make --no-print-directory revb-check-floorplan
  step "revision B: scan shift through every chain" make --no-print-directory revb-scan-shift
fi
if [ -f "$build/revb/final/summary.rpt" ] && [ -f "$build/final/summary.rpt" ]; then
  step "revision B: kept pins and memories on both routed layouts" make --no-print-directory check-kept-pins
  step "revision B: flow results against signoff/pending" make --no-print-directory revb-check-flow
  step "revision B: equivalence of the last netlist with the RTL" make --no-print-directory revb-equivalence-final
  step "revision B: clock insertion delay and skew" make --no-print-directory revb-check-clock CLOCK_STAGE=route
  step "revision B: SLVT share" make --no-print-directory revb-check-vt VT_INPUTS="$build/revb/final/stereo_occ.def"
else
  step "revision B: final stage of either revision (missing, so the checks did not run)" false
fi

# Releases 1.1 to 1.3 are left to make signoff, which rebuilds them and checks their DEF sums;
# CI builds release 1.0 of both revisions and release 2.0.
if [ "$run" != ci ]; then
  # Release 1.1: ECO 1 as a patch on a copy of the sources, then on each revision's routed
  # release 1.0 database (flow/eco1.mk)
  step "ECO 1: patched bench on the patched RTL" make --no-print-directory eco1-bench
  step "ECO 1: four-state run on the patched RTL" make --no-print-directory eco1-xcheck
  step "ECO 1: faults in its logic, each caught by the patched bench" make --no-print-directory eco1-faults
  step "ECO 1: sign-off configurations against release 1.0's" make --no-print-directory eco1-check-config
  eco_both() {
    local half=$((jobs > 1 ? jobs / 2 : 1))
    make --no-print-directory eco1-synth > "$build/eco1_synth.log" 2>&1 || { cat "$build/eco1_synth.log"; return 1; }
    # One make for both, so that the release stages that both depend on are checked only once
    make --no-print-directory -j 2 eco1-a eco1-b THREADS="$half"
  }
  if [ -f "$build/eco/stereo_occ.odb" ] && [ -f "$build/revb/eco/stereo_occ.odb" ]; then
    step "ECO 1 on both revisions' routed databases, to the GDS" eco_both
  else
    step "ECO 1 (release 1.0 databases missing, so it did not run)" false
  fi
  if [ -f "$build/eco1/a/final/stereo_occ.def" ] && [ -f "$build/eco1/b/final/stereo_occ.def" ]; then
    for revision in a b; do
      name="ECO 1, revision ${revision^^}"
      step "$name: floorplan and scan targets" make --no-print-directory eco1-check-floorplan-$revision
      step "$name: scan shift through every chain" make --no-print-directory eco1-scan-shift-$revision
      step "$name: equivalence with the patched RTL" make --no-print-directory eco1-equivalence-$revision
      step "$name: clock insertion delay and skew" make --no-print-directory eco1-check-clock-$revision
      step "$name: SLVT share" make --no-print-directory eco1-check-vt-$revision
    done
    step "ECO 1: revision B's chains against revision A's" make --no-print-directory eco1-chains
    step "ECO 1: revision B's kept pins and memories against revision A's" make --no-print-directory eco1-kept-pins
    step "ECO 1: own checks on bad inputs" make --no-print-directory eco1-check-cases
  else
    step "ECO 1 final stage of either revision (missing, so its checks did not run)" false
  fi

  # Release 1.2: spare groups on each revision's routed release 1.1 database (flow/spares.mk)
  step "release 1.2: sign-off configurations against release 1.0's" make --no-print-directory spares-check-config
  if [ -f "$build/eco1/a/final/stereo_occ.odb" ] && [ -f "$build/eco1/b/final/stereo_occ.odb" ]; then
    step "release 1.2: spare groups on both revisions, to the GDS" \
      make --no-print-directory -j 2 spares-a spares-b THREADS="$(( jobs > 1 ? jobs / 2 : 1 ))"
  else
    step "release 1.2 (release 1.1 databases missing, so it did not run)" false
  fi
  if [ -f "$build/spares/a/final/stereo_occ.def" ] && [ -f "$build/spares/b/final/stereo_occ.def" ]; then
    for revision in a b; do
      name="Release 1.2, revision ${revision^^}"
      step "$name: floorplan, scan and spare flop targets" make --no-print-directory spares-check-floorplan-$revision
      step "$name: scan shift through every chain, spare flops apart" make --no-print-directory spares-scan-shift-$revision
      step "$name: spare groups and their distance from every site" make --no-print-directory spares-check-$revision
      step "$name: equivalence with the patched RTL" make --no-print-directory spares-equivalence-$revision
      step "$name: clock insertion delay and skew" make --no-print-directory spares-check-clock-$revision
      step "$name: SLVT share" make --no-print-directory spares-check-vt-$revision
    done
    step "release 1.2: revision B's chains against revision A's" make --no-print-directory spares-chains
    step "release 1.2: revision B's kept pins and memories against revision A's" make --no-print-directory spares-kept-pins
    step "release 1.2: own checks on bad inputs" \
      sh -c 'make --no-print-directory spares-check-cases && make --no-print-directory release-defs-case'
  else
    step "release 1.2 final stage of either revision (missing, so its checks did not run)" false
  fi

  # Release 1.3: ECO 2 as a patch after ECO 1's, then in metal alone on each revision's routed
  # release 1.2 database (flow/eco2.mk)
  step "ECO 2: patched bench on the patched RTL" make --no-print-directory eco2-bench
  step "ECO 2: four-state run on the patched RTL" make --no-print-directory eco2-xcheck
  step "ECO 2: faults in its logic, each caught by the patched bench" make --no-print-directory eco2-faults
  step "ECO 2: sign-off configurations against release 1.0's" make --no-print-directory eco2-check-config
  eco2_both() {
    local half=$((jobs > 1 ? jobs / 2 : 1))
    make --no-print-directory eco2-synth > "$build/eco2_synth.log" 2>&1 || { cat "$build/eco2_synth.log"; return 1; }
    make --no-print-directory -j 2 eco2-a eco2-b THREADS="$half"
  }
  if [ -f "$build/spares/a/final/stereo_occ.odb" ] && [ -f "$build/spares/b/final/stereo_occ.odb" ]; then
    step "ECO 2 on both revisions' spare cells, to the GDS" eco2_both
  else
    step "ECO 2 (release 1.2 databases missing, so it did not run)" false
  fi
  if [ -f "$build/eco2/a/final/stereo_occ.def" ] && [ -f "$build/eco2/b/final/stereo_occ.def" ]; then
    for revision in a b; do
      name="Release 1.3, revision ${revision^^}"
      step "$name: floorplan, scan and spare flop targets" make --no-print-directory eco2-check-floorplan-$revision
      step "$name: scan shift through every chain, used spare flops on chain 16" \
        make --no-print-directory eco2-scan-shift-$revision
      step "$name: whole spare groups and their distance from every site" make --no-print-directory eco2-check-spares-$revision
      step "$name: equivalence with the patched RTL" make --no-print-directory eco2-equivalence-$revision
      step "$name: clock insertion delay and skew" make --no-print-directory eco2-check-clock-$revision
      step "$name: SLVT share" make --no-print-directory eco2-check-vt-$revision
    done
    step "release 1.3: revision B's chains against revision A's" make --no-print-directory eco2-chains
    step "release 1.3: revision B's kept pins and memories against revision A's" make --no-print-directory eco2-kept-pins
    step "release 1.3: own checks on bad inputs" make --no-print-directory eco2-check-cases
  else
    step "release 1.3 final stage of either revision (missing, so its checks did not run)" false
  fi
fi
if [ "$run" = ci ]; then
  grep -E '  (revb/)?final/' runs/release_defs.sha256 > "$build/release_1.0_defs.sha256"
  step "release 1.0: final DEFs against their recorded sums" \
    make --no-print-directory check-release-defs RELEASE_SUMS="$(realpath "$build/release_1.0_defs.sha256")"
else
  grep -v '  fast/' runs/release_defs.sha256 > "$build/release_1.3_defs.sha256"
  step "releases 1.0 to 1.3: final DEFs against their recorded sums" \
    make --no-print-directory check-release-defs RELEASE_SUMS="$(realpath "$build/release_1.3_defs.sha256")"
fi

# Release 2.0: the 1.65 GHz grade, release 1.3's function built anew in revision A's outline
# (flow/fast.mk), whose make reads the settings layer flow/fast_settings.mk
fast=(-D build="$build")
step "release 2.0: function-mode SDC as generated from release 1.3's" make --no-print-directory check-fast-sdc
step "release 2.0: the SDC check on a bad input" make --no-print-directory fast-sdc-case
step "release 2.0: bench runs at the grade's clock ratio" make --no-print-directory fast-bench
step "release 2.0: workload run at the grade's clock ratio in Verilator" make --no-print-directory fast-bench-verilator
step "release 2.0: the bench check on bad inputs" make --no-print-directory fast-bench-cases
step "release 2.0: flow to the placement" make --no-print-directory fast-place THREADS="$jobs"
if [ -f "$build/fast/place/stereo_occ.def" ]; then
  step "release 2.0: path classes at placement" make --no-print-directory fast-path-classes PATH_CLASS_STAGE=place
  step "release 2.0: sign-off early, on the placed DEF" \
    signoff run signoff/stereo_occ_fast.toml "${fast[@]}" --early "$build/fast/place/stereo_occ.def" -j "$jobs" \
    --out "$build/signoff/ci-fast-early"
  step "release 2.0: floorplan, utilization and scan targets" make --no-print-directory fast-check-floorplan
  step "release 2.0: scan shift through every chain" make --no-print-directory fast-scan-shift
fi
step "release 2.0: flow to the GDS, spare groups included" make --no-print-directory fast-release THREADS="$jobs"
if [ -f "$build/fast/release/final/stereo_occ.def" ]; then
  for stage in cts route; do
    step "release 2.0: path classes after the $stage stage" \
      make --no-print-directory fast-path-classes PATH_CLASS_STAGE=$stage
    step "release 2.0: clock insertion delay and skew of both clocks after the $stage stage" \
      make --no-print-directory fast-check-clock CLOCK_STAGE=$stage
  done
  step "release 2.0: SLVT share after each stage" make --no-print-directory fast-check-vt
  step "release 2.0: flow results against signoff/pending" make --no-print-directory fast-check-flow
  step "release 2.0: floorplan and chains of the final layout, spare flops apart" \
    make --no-print-directory fast-release-floorplan
  step "release 2.0: spare groups and their distance from every site" make --no-print-directory fast-release-spares
  step "release 2.0: scan shift through every chain of the final layout" make --no-print-directory fast-release-scan-shift
  step "release 2.0: equivalence with release 1.3's RTL" make --no-print-directory fast-equivalence
  step "release 2.0: pins equal to revision A's release 1.0 pins" make --no-print-directory fast-pins
  step "release 2.0: own checks on bad inputs" make --no-print-directory fast-check-cases
  if [ "$run" = ci ]; then
    grep -E '  ((revb/)?final|fast/release/final)/' runs/release_defs.sha256 > "$build/release_2.0_defs.sha256"
    step "releases 1.0 and 2.0: final DEFs against their recorded sums" \
      make --no-print-directory check-release-defs RELEASE_SUMS="$(realpath "$build/release_2.0_defs.sha256")"
  else
    step "releases 1.0 to 2.0: all nine final DEFs against their recorded sums" make --no-print-directory check-release-defs
  fi
else
  step "release 2.0 final stage (missing, so its checks did not run)" false
fi

# Release 2.1: the grade in revision B's outline, from release 2.0's scan netlist (flow/fast_revb.mk)
fastb=(-D build="$build")
step "release 2.1: flow to the placement" make --no-print-directory fastb-place THREADS="$jobs"
if [ -f "$build/fast/revb/place/stereo_occ.def" ]; then
  step "release 2.1: path classes at placement" make --no-print-directory fastb-path-classes PATH_CLASS_STAGE=place
  step "release 2.1: sign-off early, on the placed DEF" \
    signoff run signoff/stereo_occ_fast_revb.toml "${fastb[@]}" --early "$build/fast/revb/place/stereo_occ.def" -j "$jobs" \
    --out "$build/signoff/ci-fastb-early"
  step "release 2.1: floorplan, utilization and scan targets, release 2.0's memories and pins" \
    make --no-print-directory fastb-check-floorplan
  step "release 2.1: scan shift through every chain" make --no-print-directory fastb-scan-shift
fi
step "release 2.1: flow to the GDS, spare groups included" make --no-print-directory fastb-release THREADS="$jobs"
if [ -f "$build/fast/revb/release/final/stereo_occ.def" ]; then
  for stage in cts route; do
    step "release 2.1: path classes after the $stage stage" \
      make --no-print-directory fastb-path-classes PATH_CLASS_STAGE=$stage
  done
  # The clock limits are judged on the routed database. After the tree the placement estimate read
  # 388.0 ps of insertion at SS, against 352.8 ps routed, so that figure is kept with its verdict.
  step "release 2.1: clock figures after the tree, placement estimate, kept with their verdict" \
    make --no-print-directory fastb-clock-estimate
  step "release 2.1: the clock figures' step on a bad input" make --no-print-directory fastb-clock-estimate-case
  step "release 2.1: clock insertion delay and skew of both clocks after the route stage" \
    make --no-print-directory fastb-check-clock CLOCK_STAGE=route
  step "release 2.1: SLVT share after each stage" make --no-print-directory fastb-check-vt
  step "release 2.1: flow results against signoff/pending" make --no-print-directory fastb-check-flow
  step "release 2.1: floorplan and chains of the final layout, spare flops apart" \
    make --no-print-directory fastb-release-floorplan
  step "release 2.1: spare groups and their distance from every site" make --no-print-directory fastb-release-spares
  step "release 2.1: scan shift through every chain of the final layout" make --no-print-directory fastb-release-scan-shift
  step "release 2.1: chains against release 2.0's" make --no-print-directory fastb-chains
  step "release 2.1: equivalence with release 1.3's RTL" make --no-print-directory fastb-equivalence
  step "release 2.1: pins equal to revision B's release 1.0 pins" make --no-print-directory fastb-pins
  step "release 2.1: pins and memories kept from release 2.0" make --no-print-directory fastb-kept-pins
  step "release 2.1: own checks on bad inputs" make --no-print-directory fastb-check-cases
else
  step "release 2.1 final stage (missing, so its checks did not run)" false
fi

# CFG_DONE and the frame-error interrupt at the grade's clocks, which the locked bench's tests
# refuse: on release 1.3's RTL, on the final netlists of both outlines, and on bad inputs
step "grade: CFG_DONE and frame-error interrupt on the RTL" make --no-print-directory fast-irq-sim
step "grade: CFG_DONE and frame-error interrupt on release 2.0's netlist" make --no-print-directory fast-irq-sim-netlist
step "grade: CFG_DONE and frame-error interrupt on release 2.1's netlist" \
  make --no-print-directory fast-irq-sim-netlist IRQ_NETLIST="$build/fast/revb/release/final/stereo_occ.v" \
  IRQ_NETLIST_RUN="$build/fast/sim/irq/netlist-revb"
step "grade: the interrupt run on bad inputs" make --no-print-directory fast-irq-sim-case

# Hand-off of both outlines of the grade, side by side, and their readback; then sign-off of
# release 2.0 with the release bars against its record, and of release 2.1 with --record, then
# with the release bars (a run can't do both). Release 1.3's revision B gives its sign-off figures
# for the comparison of the grade's revision B. make signoff-all also signs off releases 1.3 to 1.0
# again and compares them, as their own release runs did.
figure_checks=slack,placement,power,ir,frozen
handoffs() {
  local half=$((jobs > 1 ? jobs / 2 : 1))
  make --no-print-directory handoff HANDOFF_RELEASE="$1" THREADS="$half" > "$build/handoff_$1.log" 2>&1 &
  local first=$!
  make --no-print-directory handoff HANDOFF_RELEASE="$2" HANDOFF_REVISION="$3" THREADS="$half" > "$build/handoff_$2$3.log" 2>&1 &
  local second=$!
  local status=0
  wait $first || status=1
  wait $second || status=1
  tail -5 "$build/handoff_$1.log" "$build/handoff_$2$3.log"
  return $status
}
if [ "$run" = signoff ] || [ "$run" = signoff-all ]; then
  step "release 2.0: spare list" make --no-print-directory fast-release-list
  step "release 2.1: spare list" make --no-print-directory fastb-release-list
  step "hand-off views of releases 2.0 and 1.3 A (the period case's input)" handoffs 2.0 1.3 a
  step "hand-off views of releases 2.1 and 1.3 B (the period case's input)" handoffs 2.1 1.3 b
  step "release 2.0: hand-off views read back" make --no-print-directory handoff-check HANDOFF_RELEASE=2.0
  step "release 2.1: hand-off views read back" make --no-print-directory handoff-check HANDOFF_RELEASE=2.1
  step "release 2.0: the readback's period check on a release 1.3 view" make --no-print-directory handoff-period-case
  step "release 2.1: the readback's period check on a release 1.3 B view" \
    make --no-print-directory handoff-period-case-2.1
  step "release bars of release 2.0" \
    signoff run signoff/stereo_occ_fast.toml "${fast[@]}" --release -j "$jobs" --out "$build/signoff/release-fast"
  step "sign-off of release 2.1" signoff run signoff/stereo_occ_fast_revb.toml "${fastb[@]}" --record -j "$jobs"
  step "release bars of release 2.1" \
    signoff run signoff/stereo_occ_fast_revb.toml "${fastb[@]}" --release -j "$jobs" --out "$build/signoff/release-fastb"
  step "release 1.3's sign-off figures, revision B" \
    signoff run signoff/stereo_occ_revb_eco2.toml "${revb[@]}" --only "$figure_checks,clocks,routing" -j "$jobs" \
    --out "$build/signoff/revb-eco2-figures"
fi
if [ "$run" = signoff-all ]; then
  step "sign-off of release 1.3, revision A" signoff run signoff/stereo_occ_eco2.toml --record -j "$jobs"
  step "sign-off of release 1.3, revision B" \
    signoff run signoff/stereo_occ_revb_eco2.toml "${revb[@]}" --record -j "$jobs"
  step "sign-off of release 1.2, revision A" signoff run signoff/stereo_occ_spares.toml --record -j "$jobs"
  step "sign-off of release 1.2, revision B" \
    signoff run signoff/stereo_occ_revb_spares.toml "${revb[@]}" --record -j "$jobs"
  step "sign-off of release 1.1, revision A" signoff run signoff/stereo_occ_eco1.toml --record -j "$jobs"
  step "sign-off of release 1.1, revision B" \
    signoff run signoff/stereo_occ_revb_eco1.toml "${revb[@]}" --record -j "$jobs"
  step "sign-off" signoff run signoff/stereo_occ.toml --record -j "$jobs"
  step "sign-off of revision B" signoff run signoff/stereo_occ_revb.toml "${revb[@]}" --record -j "$jobs"
  step "release 1.0 against release 1.1, both revisions" make --no-print-directory eco1-compare
  step "release 1.1 against release 1.2, both revisions" make --no-print-directory spares-compare
  step "release 1.2 against release 1.3, both revisions" make --no-print-directory eco2-compare
  for config in eco1 spares eco2; do
    step "release bars of $config, revision A" \
      signoff run signoff/stereo_occ_$config.toml --release -j "$jobs" --out "$build/signoff/release-$config"
    step "release bars of $config, revision B" \
      signoff run signoff/stereo_occ_revb_$config.toml "${revb[@]}" --release -j "$jobs" --out "$build/signoff/release-revb-$config"
  done
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
