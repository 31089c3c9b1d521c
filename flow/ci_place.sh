#!/usr/bin/env bash
# Placement and clock tree checks for CI
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FLOW_BUILD:-$root/build/flow}
threads=${FLOW_THREADS:-8}
results=$build/results/asap7/bru/base
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci_place: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci_place: $name passed"
  else
    failed=$((failed + 1))
    echo "ci_place: $name FAILED"
  fi
}

orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$build" NUM_CORES="$threads" "$@"
}

cd "$root"

# Run the flow through detailed placement
step "flow to placement" make --no-print-directory -f flow/flow.mk place FLOW_BUILD="$build" FLOW_THREADS="$threads"
if [ ! -f "$results/3_place.odb" ]; then
  echo "ci_place: no placed database"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Check constraints, legality and supplies in each mode
step "func constraints, macros and supplies" orfs run RUN_SCRIPT="$root/flow/ci_checks.tcl" BRU_MODE=func \
  RUN_LOG_NAME_STEM=ci_func
step "shift constraints" orfs run RUN_SCRIPT="$root/flow/ci_checks.tcl" BRU_MODE=shift RUN_LOG_NAME_STEM=ci_shift

# Hold the placement to the floorplan and scan targets
step "floorplan targets" openroad -python -exit flow/check_floorplan.py "$results/3_place.odb" \
  "$build/floorplan/floorplan.json" flow/config.mk

# Run the early sign-off on the placed database
step "early sign-off" signoff run signoff/bru.toml -j "$threads" --early "$results/3_place.odb" --out build/signoff_early

# Build the clock tree, which stitches the scan chains again in tree order
step "flow to the clock tree" make --no-print-directory -f flow/flow.mk cts FLOW_BUILD="$build" FLOW_THREADS="$threads"
if [ ! -f "$results/4_cts.odb" ]; then
  echo "ci_place: no clock tree database"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
