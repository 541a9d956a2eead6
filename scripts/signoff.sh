#!/usr/bin/env bash
# every level from the sources to GDS, then the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."

export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export TMPDIR=/tmp
JOBS=${SIGNOFF_JOBS:-8}
BLOCK=build/flow/gangway_dcr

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

run_signoff() {
  local config=$1
  signoff run "$config" -j "$JOBS" > "build/signoff_$(basename "$config" .toml).log" 2>&1
  local status=$?
  tail -n 60 "build/signoff_$(basename "$config" .toml).log"
  [ $status -eq 0 ]
}

RUN_NAME=${RUN_NAME:-}

# the block to GDS and its sign-off, whose extraction its views take
run_check build_block make gds final-image SYNTH_THREADS="$JOBS"
run_check signoff_block run_signoff signoff/gangway_dcr.toml

# the pair on the block's views, and its sign-off
run_check build_views make views
run_check build_pair make pair synth-pair pair-image
run_check signoff_pair run_signoff signoff/gangway_pair.toml

# own checks
run_check scan_flush make scan-flush SCAN_NETLIST=$BLOCK/10_final.v SCAN_DIR=build/scanflush/final
run_check reset_known make bench-reset-known
run_check clock_tree make clock-tree-final
run_check utilization make utilization
run_check floorplan make check-floorplan
run_check tm2_spacing make tm2-spacing
run_check pair_flat make pair-flat
run_check lane_slack make lane-slack
run_check port_window make port-window

# the views that go to chip integration, read back
run_check handoff make handoff RUN_NAME="$RUN_NAME"
run_check handoff_check make handoff-check

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed, $opened open"
[ $failed -eq 0 ]
