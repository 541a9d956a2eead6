#!/usr/bin/env bash
# release 1.0 from the sources to GDS, ECO 1 on it for release 1.1 and the pair on that, the 130 MHz grade
# of release 1.2, revision 3 of release 1.3, and revision 8 at full size (release 1.10), its compact
# derivative (release 1.11) and the four-SRAM derivative of revision 9 (release 1.12), each from its own
# synthesis, with their pairs, then the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."

export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export TMPDIR=/tmp
JOBS=${SIGNOFF_JOBS:-7}

passed=0
failed=0
opened=0
failures=()

# an own check that fails is open when signoff/pending lists its key
run_check() {
  local key=$1
  shift
  echo "=== $key"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $key passed"
  elif grep -q "^$key " signoff/pending 2>/dev/null; then
    opened=$((opened + 1))
    echo "--- $key OPEN: $(grep "^$key " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"
  else
    failed=$((failed + 1))
    failures+=("$key")
    echo "--- $key FAILED"
  fi
}

# The blocks are judged with the release bars (--release), under which nothing
# may be open. The pair is judged without them, since its sign-off is open on a
# pending row.
run_signoff() {
  local config=$1
  shift
  signoff run "$config" "$@" -j "$JOBS" > "build/signoff_$(basename "$config" .toml).log" 2>&1
  local status=$?
  tail -n 60 "build/signoff_$(basename "$config" .toml).log"
  [ $status -eq 0 ]
}

# a sign-off started in the background, judged once it ends
started_signoff() {
  local pid=$1 config=$2
  wait "$pid"
  local status=$?
  tail -n 60 "build/signoff_$(basename "$config" .toml).log"
  [ $status -eq 0 ]
}

# a build started in the background, judged once it ends
started_build() {
  local pid=$1 log=$2
  wait "$pid"
  local status=$?
  tail -n 20 "$log"
  [ $status -eq 0 ]
}

RUN_NAME=${RUN_NAME:-}
ECO1=build/eco1/flow
GRADE=build/g130/flow
LP=build/lp/flow
REV8=build/rev8/flow
COMPACT=build/compact/flow
SRAM4=build/sram4/flow

# revision 3, revision 8 and the derivatives to GDS, beside release 1.0's block
# Every patched copy of the sources is made first, so that no two makes
# write one at once.
mkdir -p build
run_check source_lp make eco1-source lp-source eco2-source sram4-source rev6-source rev7-source rev8-source rev9-source
make lp-gds lp-final-image SYNTH_THREADS="$JOBS" > build/build_lp.log 2>&1 &
lp_build=$!
make rev8-gds rev8-final-image SYNTH_THREADS="$JOBS" > build/build_rev8.log 2>&1 &
rev8_build=$!
make compact-gds compact-final-image SYNTH_THREADS="$JOBS" > build/build_compact.log 2>&1 &
compact_build=$!
make sram4-gds sram4-final-image SYNTH_THREADS="$JOBS" > build/build_sram4.log 2>&1 &
sram4_build=$!

# release 1.0: the block to GDS and its sign-off
# The sign-off of 1.0 needs only its layout, as does ECO 1, so it runs beside
# ECO 1 and the ECO's sign-off, each at JOBS threads.
run_check build_block make gds final-image SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_dcr.toml --release -j "$JOBS" > build/signoff_gangway_dcr.log 2>&1 &
block_signoff=$!

# release 1.1: ECO 1 on the layout of 1.0, its sign-off and its views
run_check build_eco1 make eco1-synth eco1 eco1-gds SYNTH_THREADS="$JOBS"
run_check signoff_eco1 run_signoff signoff/gangway_dcr_eco1.toml --release
run_check build_views_eco1 make views RELEASE=1.1

# the 130 MHz grade to GDS; its sign-off runs beside the pairs
run_check build_grade make g130-gds g130-final-image SYNTH_THREADS="$JOBS"
run_check signoff_block started_signoff $block_signoff signoff/gangway_dcr.toml
signoff run signoff/gangway_dcr_130.toml --release -j "$JOBS" > build/signoff_gangway_dcr_130.log 2>&1 &
grade_signoff=$!

# The pairs' sign-offs run the whole deck, most of it on one core each, so
# they run side by side at PAIR_JOBS threads while the blocks' own checks go on.
PAIR_JOBS=${SIGNOFF_PAIR_JOBS:-4}

# the pair on the views of release 1.1
run_check build_pair make pair synth-pair pair-image RELEASE=1.1 SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_pair_eco1.toml -j "$PAIR_JOBS" > build/signoff_gangway_pair_eco1.log 2>&1 &
pair_signoff=$!

# the abstract of release 1.1 must equal that of release 1.0, and the pair of
# release 1.0 on it
run_check build_views make views RELEASE=1.0
run_check lef_compare make lef-compare
run_check build_pair_1.0 make pair synth-pair pair-image RELEASE=1.0 SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_pair.toml -j "$PAIR_JOBS" > build/signoff_gangway_pair.log 2>&1 &
pair_signoff_1_0=$!

# the grade's views and its pair
run_check signoff_grade started_signoff $grade_signoff signoff/gangway_dcr_130.toml
run_check build_views_grade make views RELEASE=1.2
run_check build_pair_grade make pair synth-pair pair-image RELEASE=1.2 SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_pair_130.toml -j "$PAIR_JOBS" > build/signoff_gangway_pair_130.log 2>&1 &
pair_signoff_grade=$!

# revision 3, its views and its pair
run_check build_lp started_build $lp_build build/build_lp.log
run_check signoff_lp run_signoff signoff/gangway_dcr_lp.toml --release
run_check build_views_lp make views RELEASE=1.3
run_check build_pair_lp make pair synth-pair pair-image RELEASE=1.3 SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_pair_lp.toml -j "$PAIR_JOBS" > build/signoff_gangway_pair_lp.log 2>&1 &
pair_signoff_lp=$!

# revision 8 at full size, its views and its pair
run_check build_rev8 started_build $rev8_build build/build_rev8.log
run_check signoff_rev8 run_signoff signoff/gangway_dcr_rev8.toml --release
run_check build_views_rev8 make views RELEASE=1.10
run_check build_pair_rev8 make pair synth-pair pair-image RELEASE=1.10 SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_pair_rev8.toml -j "$PAIR_JOBS" > build/signoff_gangway_pair_rev8.log 2>&1 &
pair_signoff_rev8=$!

# the compact derivative, its views and its pair
run_check build_compact started_build $compact_build build/build_compact.log
run_check signoff_compact run_signoff signoff/gangway_dcr_compact.toml --release
run_check build_views_compact make views RELEASE=1.11
run_check build_pair_compact make pair synth-pair pair-image RELEASE=1.11 SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_pair_compact.toml -j "$PAIR_JOBS" > build/signoff_gangway_pair_compact.log 2>&1 &
pair_signoff_compact=$!

# the four-SRAM derivative, its views and its pair
run_check build_sram4 started_build $sram4_build build/build_sram4.log
run_check signoff_sram4 run_signoff signoff/gangway_dcr_sram4.toml --release
run_check build_views_sram4 make views RELEASE=1.12
run_check build_pair_sram4 make pair synth-pair pair-image RELEASE=1.12 SYNTH_THREADS="$JOBS"
signoff run signoff/gangway_pair_sram4.toml -j "$PAIR_JOBS" > build/signoff_gangway_pair_sram4.log 2>&1 &
pair_signoff_sram4=$!

# own checks on the blocks, while the pairs are signed off
FLOW=build/flow/gangway_dcr
run_check scan_flush make scan-flush SCAN_NETLIST=$ECO1/11_eco1.v SCAN_DIR=build/eco1/scanflush
run_check scan_chains make eco1-chains
run_check reset_known make bench-reset-known RESET_CHECK_RTL=$ECO1/11_eco1.v SIM_DIR=build/eco1/bench
run_check counters make eco1-counters
run_check clock_tree make block-clock-tree RELEASE=1.1
run_check clock_tree_corners make block-clock-tree-corners RELEASE=1.1
run_check utilization make block-utilization RELEASE=1.1
run_check floorplan make block-floorplan RELEASE=1.1
run_check tm2_spacing make tm2-spacing RELEASE=1.1
run_check equivalence_eco1 make eco1-equivalence SYNTH_THREADS="$JOBS"
run_check scan_flush_1.0 make scan-flush SCAN_NETLIST=$FLOW/10_final.v SCAN_DIR=build/scanflush
run_check reset_known_1.0 make bench-reset-known RESET_CHECK_RTL=$FLOW/10_final.v SIM_DIR=build/bench
run_check clock_tree_1.0 make block-clock-tree RELEASE=1.0
run_check clock_tree_corners_1.0 make block-clock-tree-corners RELEASE=1.0
run_check utilization_1.0 make block-utilization RELEASE=1.0
run_check floorplan_1.0 make block-floorplan RELEASE=1.0
run_check tm2_spacing_1.0 make tm2-spacing RELEASE=1.0
run_check equivalence_1.0 make equivalence EQUIV_NETLIST=$FLOW/10_final.v SYNTH_THREADS="$JOBS"
run_check lef_compare_grade make g130-lef-compare
run_check scan_flush_grade make scan-flush SCAN_NETLIST=$GRADE/10_final.v SCAN_DIR=build/g130/scanflush
run_check reset_known_grade make bench-reset-known RESET_CHECK_RTL=$GRADE/10_final.v SIM_DIR=build/g130/bench
run_check reset_timing_grade make g130-reset-timing RESET_SPEF=build/signoff/gangway_dcr_130/parasitics/slow_1p08V_125C.spef
run_check clock_tree_grade make block-clock-tree RELEASE=1.2
run_check clock_tree_corners_grade make block-clock-tree-corners RELEASE=1.2
run_check families_grade make g130-families g130-families-signoff
run_check utilization_grade make block-utilization RELEASE=1.2
run_check floorplan_grade make block-floorplan RELEASE=1.2
run_check tm2_spacing_grade make tm2-spacing RELEASE=1.2
run_check equivalence_grade make g130-equivalence G130_EQUIV_NETLIST=$GRADE/10_final.v SYNTH_THREADS="$JOBS"
run_check lef_compare_lp make lp-lef-compare
run_check units_lp make lp-units
run_check scan_flush_lp make scan-flush SCAN_NETLIST=$LP/10_final.v SCAN_DIR=build/lp/scanflush
run_check reset_known_lp make bench-reset-known RESET_CHECK_RTL=$LP/10_final.v SIM_DIR=build/lp/bench
run_check counters_lp make bench-counters COUNTERS_SRC=build/lp/src SIM_DIR=build/lp/bench
run_check spares_lp make lp-spares
run_check power_groups_lp make lp-power-groups
run_check clock_tree_lp make block-clock-tree RELEASE=1.3
run_check clock_tree_corners_lp make block-clock-tree-corners RELEASE=1.3
run_check utilization_lp make block-utilization RELEASE=1.3
run_check floorplan_lp make block-floorplan RELEASE=1.3
run_check tm2_spacing_lp make tm2-spacing RELEASE=1.3
run_check equivalence_lp make lp-equivalence LP_EQUIV_NETLIST=$LP/10_final.v SYNTH_THREADS="$JOBS"
run_check model_eco2 make eco2-model-check
run_check units_rev8 make rev8-units
run_check units_rev9 make rev9-units
run_check status_edge_misses make status-edge-misses
run_check lef_compare_rev8 make rev8-lef-compare
run_check spares_rev8 make rev8-spares
run_check scan_flush_rev8 make scan-flush SCAN_NETLIST=$REV8/10_final.v SCAN_DIR=build/rev8/scanflush
run_check reset_known_rev8 make bench-reset-known RESET_CHECK_RTL=$REV8/10_final.v SIM_DIR=build/rev8/bench
run_check clock_tree_rev8 make block-clock-tree RELEASE=1.10
run_check clock_tree_corners_rev8 make block-clock-tree-corners RELEASE=1.10
run_check utilization_rev8 make block-utilization RELEASE=1.10
run_check floorplan_rev8 make block-floorplan RELEASE=1.10
run_check tm2_spacing_rev8 make tm2-spacing RELEASE=1.10
run_check equivalence_rev8 make rev8-equivalence REV8_EQUIV_NETLIST=$REV8/10_final.v SYNTH_THREADS="$JOBS"
run_check lef_compare_compact make compact-lef-compare
run_check scan_flush_compact make scan-flush SCAN_NETLIST=$COMPACT/10_final.v SCAN_DIR=build/compact/scanflush
run_check reset_known_compact make bench-reset-known RESET_CHECK_RTL=$COMPACT/10_final.v SIM_DIR=build/compact/bench
run_check spares_compact make compact-spares
run_check power_groups_compact make compact-power-groups
run_check clock_tree_compact make block-clock-tree RELEASE=1.11
run_check clock_tree_corners_compact make block-clock-tree-corners RELEASE=1.11
run_check utilization_compact make block-utilization RELEASE=1.11
run_check floorplan_compact make block-floorplan RELEASE=1.11
run_check tm2_spacing_compact make tm2-spacing RELEASE=1.11
run_check equivalence_compact make compact-equivalence COMPACT_EQUIV_NETLIST=$COMPACT/10_final.v SYNTH_THREADS="$JOBS"
run_check lef_compare_sram4 make sram4-lef-compare
run_check units_sram4 make sram4-units
run_check read_path_sram4 make sram4-read-path
run_check stall_margin_sram4 make bench-stall-margin BENCH_DESIGN=designs/gangway_dcr_sram4.json SIM_DIR=build/sram4/bench_stall
run_check stall_margin_compact make bench-stall-margin BENCH_DESIGN=designs/gangway_dcr_compact.json SIM_DIR=build/compact/bench_stall
run_check scan_flush_sram4 make scan-flush SCAN_NETLIST=$SRAM4/10_final.v SCAN_DIR=build/sram4/scanflush
run_check reset_known_sram4 make bench-reset-known RESET_CHECK_RTL=$SRAM4/10_final.v SIM_DIR=build/sram4/bench
run_check spares_sram4 make sram4-spares
run_check power_groups_sram4 make sram4-power-groups
run_check clock_tree_sram4 make block-clock-tree RELEASE=1.12
run_check clock_tree_corners_sram4 make block-clock-tree-corners RELEASE=1.12
run_check utilization_sram4 make block-utilization RELEASE=1.12
run_check floorplan_sram4 make block-floorplan RELEASE=1.12
run_check tm2_spacing_sram4 make tm2-spacing RELEASE=1.12
run_check equivalence_sram4 make sram4-equivalence SRAM4_EQUIV_NETLIST=$SRAM4/10_final.v SYNTH_THREADS="$JOBS"

# each pair's sign-off, its flat timing and lanes, and the release's hand-off,
# read back
run_check signoff_pair started_signoff $pair_signoff signoff/gangway_pair_eco1.toml
run_check pair_flat make pair-flat RELEASE=1.1
run_check lane_slack make lane-slack RELEASE=1.1
run_check port_window make port-window RELEASE=1.1
run_check handoff make handoff HANDOFF_RELEASE=1.1 RUN_NAME="$RUN_NAME"
run_check handoff_check make handoff-check HANDOFF_RELEASE=1.1

run_check signoff_pair_1.0 started_signoff $pair_signoff_1_0 signoff/gangway_pair.toml
run_check pair_flat_1.0 make pair-flat RELEASE=1.0
run_check lane_slack_1.0 make lane-slack RELEASE=1.0
run_check port_window_1.0 make port-window RELEASE=1.0
run_check handoff_1.0 make handoff HANDOFF_RELEASE=1.0 RUN_NAME="$RUN_NAME"
run_check handoff_check_1.0 make handoff-check HANDOFF_RELEASE=1.0

run_check signoff_pair_grade started_signoff $pair_signoff_grade signoff/gangway_pair_130.toml
run_check pair_flat_grade make pair-flat RELEASE=1.2
run_check lane_slack_grade make lane-slack RELEASE=1.2
run_check port_window_grade make port-window RELEASE=1.2
run_check handoff_grade make handoff HANDOFF_RELEASE=1.2 RUN_NAME="$RUN_NAME"
run_check handoff_check_grade make handoff-check HANDOFF_RELEASE=1.2

run_check signoff_pair_lp started_signoff $pair_signoff_lp signoff/gangway_pair_lp.toml
run_check pair_flat_lp make pair-flat RELEASE=1.3
run_check lane_slack_lp make lane-slack RELEASE=1.3
run_check port_window_lp make port-window RELEASE=1.3
run_check handoff_lp make handoff HANDOFF_RELEASE=1.3 RUN_NAME="$RUN_NAME"
run_check handoff_check_lp make handoff-check HANDOFF_RELEASE=1.3

run_check signoff_pair_rev8 started_signoff $pair_signoff_rev8 signoff/gangway_pair_rev8.toml
run_check pair_flat_rev8 make pair-flat RELEASE=1.10
run_check lane_slack_rev8 make lane-slack RELEASE=1.10
run_check port_window_rev8 make port-window RELEASE=1.10
run_check handoff_rev8 make handoff HANDOFF_RELEASE=1.10 RUN_NAME="$RUN_NAME"
run_check handoff_check_rev8 make handoff-check HANDOFF_RELEASE=1.10

run_check signoff_pair_compact started_signoff $pair_signoff_compact signoff/gangway_pair_compact.toml
run_check pair_flat_compact make pair-flat RELEASE=1.11
run_check lane_slack_compact make lane-slack RELEASE=1.11
run_check port_window_compact make port-window RELEASE=1.11
run_check handoff_compact make handoff HANDOFF_RELEASE=1.11 RUN_NAME="$RUN_NAME"
run_check handoff_check_compact make handoff-check HANDOFF_RELEASE=1.11

run_check signoff_pair_sram4 started_signoff $pair_signoff_sram4 signoff/gangway_pair_sram4.toml
run_check pair_flat_sram4 make pair-flat RELEASE=1.12
run_check lane_slack_sram4 make lane-slack RELEASE=1.12
run_check port_window_sram4 make port-window RELEASE=1.12
run_check handoff_sram4 make handoff HANDOFF_RELEASE=1.12 RUN_NAME="$RUN_NAME"
run_check handoff_check_sram4 make handoff-check HANDOFF_RELEASE=1.12

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed, $opened open"
[ $failed -eq 0 ]
