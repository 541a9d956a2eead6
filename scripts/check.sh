#!/usr/bin/env bash
# the checks of every change: model, bench, mutants, synthesis and placement of gangway_dcr,
# equivalence, early sign-off of both levels and the floorplan check, the model of revision 2 on
# its patched sources, the same layout steps on the 130 MHz grade, the function of revision 8,
# its compact derivative through placement, and revision 9 from its unit benches through placement
set -u
cd "$(dirname "$0")/.."

export HOME="${HOME:-/tmp/ci-home}"
mkdir -p "$HOME"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export TMPDIR=/tmp
THREADS=8

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

signoff_only() {
  local config=$1 only=$2 out=$3
  signoff run "$config" --only "$only" -j "$THREADS" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$out.log" && [ $status -eq 0 ]
}

signoff_early() {
  local config=$1 database=$2 out=$3
  signoff run "$config" --early "$database" -j "$THREADS" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  grep -q '^SIGNOFF \(PASS\|PARTIAL\)' "$out.log" && [ $status -eq 0 ]
}

mkdir -p build/ci

step model-tests python3 -m pytest -q model/test_model.py tests/test_check_floorplan.py tests/test_pair_scripts.py \
  tests/test_handoff_check.py tests/test_handoff_sdc.py tests/test_port_window.py tests/test_compare_lef.py \
  tests/test_compare_chains.py tests/test_clock_tree.py tests/test_families.py \
  tests/test_reset_assertion.py tests/test_spare_cells.py tests/test_power_groups.py tests/test_compare_clock_tree.py \
  tests/test_compare_gds.py
step cases-current python3 model/gen_cases.py --check
step function-block signoff_only signoff/gangway_dcr.toml lock,design,bench build/ci/function_block
step function-pair signoff_only signoff/gangway_pair.toml lock,design,bench build/ci/function_pair
step mutants-coverage signoff_only signoff/gangway_dcr.toml mutants,coverage build/ci/mutants

# revision 2 (ECO 1) on the patched copy of the sources
# The bench of both levels, mutants and coverage of revisions 2 and 3 are left
# to make signoff, whose sign-offs of releases 1.1 to 1.3 run them, so that
# this script stays near 20 minutes. Both revisions' sources are locked, and
# revision 4's bench, which holds all of their tests, runs below on sources
# that contain both revisions' changes.
step eco1-model make eco1-model-check
step reset-known make bench-reset-known SIM_THREADS=$THREADS
step synthesis make synth synth-pair SYNTH_THREADS=$THREADS
step placement make dpl timing
step equivalence make equivalence EQUIV_NETLIST=build/flow/gangway_dcr/6_dpl.v
step early-block signoff_early signoff/gangway_dcr.toml build/flow/gangway_dcr/6_dpl.def build/ci/early_block
step early-pair signoff_early signoff/gangway_pair.toml build/synth/gangway_pair.synth.v build/ci/early_pair
step floorplan make check-floorplan
step scan-flush make scan-flush

# the 130 MHz grade of revision 2, from its own synthesis through placement
step grade-function signoff_only signoff/gangway_dcr_130.toml lock,design build/ci/grade_function
step grade-placement make g130-dpl g130-timing g130-check-floorplan SYNTH_THREADS=$THREADS
step grade-equivalence make g130-equivalence SYNTH_THREADS=$THREADS
step grade-early-block signoff_early signoff/gangway_dcr_130.toml build/g130/flow/6_dpl.def build/ci/early_grade_block
step grade-synthesis-pair make synth-pair RELEASE=1.2 SYNTH_THREADS=$THREADS
step grade-early-pair signoff_early signoff/gangway_pair_130.toml build/g130/pair/synth/gangway_pair.synth.v \
  build/ci/early_grade_pair

# Revision 3's unit benches, placement, equivalence and early sign-off of both
# levels, and revision 2's counter benches, were checked here until revision 5
# took CI past 20 minutes. Revision 8 supersedes both, and make signoff runs
# each of these again on their final layouts (units_lp, counters,
# equivalence_lp and the full sign-off of gangway_dcr_lp and gangway_pair_lp).

# revision 8 on its patched copy of the sources, whose bench holds the tests
# of revisions 2 to 4 and the STATUS sweeps; its full-size layout is left to
# make signoff
step rev8-model make eco2-model-check
step rev8-units make rev8-units SIM_THREADS=$THREADS
step rev8-function-block signoff_only signoff/gangway_dcr_rev8.toml lock,design,bench build/ci/rev8_function_block
step rev8-function-pair signoff_only signoff/gangway_pair_rev8.toml lock,design,bench build/ci/rev8_function_pair
step rev8-mutants-coverage signoff_only signoff/gangway_dcr_rev8.toml mutants,coverage build/ci/rev8_mutants

# the compact derivative of revision 8, from its own synthesis through placement
step compact-placement make compact-dpl compact-timing compact-check-floorplan compact-utilization SYNTH_THREADS=$THREADS
step compact-equivalence make compact-equivalence SYNTH_THREADS=$THREADS
step compact-early-block signoff_early signoff/gangway_dcr_compact.toml build/compact/flow/6_dpl.def \
  build/ci/early_compact_block
step compact-synthesis-pair make synth-pair RELEASE=1.11 SYNTH_THREADS=$THREADS
step compact-early-pair signoff_early signoff/gangway_pair_compact.toml build/compact/pair/synth/gangway_pair.synth.v \
  build/ci/early_compact_pair

# the four-SRAM derivative, revision 9, from its unit benches and the STATUS
# sweeps through placement
step sram4-units make sram4-units rev9-units SIM_THREADS=$THREADS
step sram4-status make bench-block-verilator BENCH_DESIGN=designs/gangway_dcr_sram4.json BENCH_RUNS=+test=status \
  SIM_DIR=build/ci/sram4_status
step sram4-placement make sram4-dpl sram4-timing sram4-check-floorplan sram4-utilization SYNTH_THREADS=$THREADS
step sram4-equivalence make sram4-equivalence SYNTH_THREADS=$THREADS
step sram4-early-block signoff_early signoff/gangway_dcr_sram4.toml build/sram4/flow/6_dpl.def \
  build/ci/early_sram4_block
step sram4-synthesis-pair make synth-pair RELEASE=1.12 SYNTH_THREADS=$THREADS
step sram4-early-pair signoff_early signoff/gangway_pair_sram4.toml build/sram4/pair/synth/gangway_pair.synth.v \
  build/ci/early_sram4_pair

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
