#!/usr/bin/env bash
# Timing model against flat timing

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/model_timing
out=${MODEL_TIMING_OUT:-$root/build/model_timing}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${MODEL_TIMING_THREADS:-2}

fail() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

if [ $# -ne 1 ]; then
  fail "give the results folder with 6_final.v, 6_final.spef and bru_CORNER.lib"
fi
if [ ! -d "$1" ]; then
  fail "results folder $1 not found"
fi
results=$(realpath "$1")
started=$(date +%s)

# Check the tools and the views
for tool in openroad sta make python3; do
  if ! command -v "$tool" >/dev/null; then
    fail "$tool not found"
  fi
done
for file in 6_final.v 6_final.spef bru_slow.lib bru_fast.lib; do
  if [ ! -s "$results/$file" ]; then
    fail "$results/$file missing or empty"
  fi
done
corners=(slow fast)
if [ -e "$results/bru_typ.lib" ]; then
  corners+=(typ)
fi
echo "model_timing: $results, corners ${corners[*]}"

# Take the platform's files from the flow's own settings
rm -rf "$out"
mkdir -p "$out"
setting() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$out/flow" "print-$1" 2>/dev/null | sed -n "s/^$1: //p" | grep .
}
declare -A values
for name in TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES; do
  values[$name]=$(setting "$name") || fail "the flow gives no $name"
done
lefs="${values[TECH_LEF]} ${values[SC_LEF]} ${values[ADDITIONAL_LEFS]}"
declare -A libs
libs[slow]=${values[SLOW_LIB_FILES]}
libs[fast]=${values[FAST_LIB_FILES]}
libs[typ]="${values[TC_NLDM_LIB_FILES]} ${values[ADDITIONAL_LIBS]}"
for file in $lefs ${libs[slow]} ${libs[fast]} ${libs[typ]}; do
  if [ ! -f "$file" ]; then
    fail "$file not found"
  fi
done

# Time each corner flat and through the model, one session each
for corner in "${corners[@]}"; do
  dir=$out/$corner
  mkdir -p "$dir"
  export MODEL_TIMING_RESULTS=$results MODEL_TIMING_CORNER=$corner MODEL_TIMING_DIR=$dir
  export MODEL_TIMING_LIBS="${libs[$corner]}"

  echo "model_timing: $corner, flat netlist with its parasitics"
  if ! MODEL_TIMING_LEFS="$lefs" MODEL_TIMING_SDC=$root/flow/constraints/bru_func.sdc \
      openroad -no_splash -exit -threads "$threads" "$here/flat.tcl" >"$dir/flat.log" 2>&1; then
    fail "flat timing at $corner stopped (log $dir/flat.log)"
  fi
  grep '^model_timing:' "$dir/flat.log" || true

  for view in ocv nominal; do
    echo "model_timing: $corner, bru_$corner.lib in a one-cell top ($view)"
    if ! MODEL_TIMING_VIEW=$view sta -no_splash -exit "$here/model.tcl" >"$dir/model_$view.log" 2>&1; then
      fail "model timing at $corner stopped (log $dir/model_$view.log)"
    fi
  done

  # Fail on errors that a session reported without stopping
  for log in "$dir"/*.log; do
    if grep -E '^(\[ERROR|Error)' "$log"; then
      fail "errors in $log"
    fi
  done
done

# Compare by port group
status=0
python3 "$here/compare.py" --out "$out" --accepted "$here/accepted.txt" "${corners[@]}" || status=$?
echo "model_timing: $(($(date +%s) - started)) s, reports in $out"
exit $status
