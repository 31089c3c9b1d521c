#!/usr/bin/env bash
# Hand-off constraints against the committed ones
# Usage: run.sh RESULTS [SPEF]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/handoff_sdc
out=${HANDOFF_CHECK_OUT:-$root/build/handoff_check}
views=${HANDOFF_VIEWS:-$root/views}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${HANDOFF_CHECK_THREADS:-2}
modes=(func shift)
corners=(slow typ fast)

fail() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  fail "give the results folder with 6_final.v and, if not RESULTS/6_final.spef, the SPEF"
fi
[ -d "$1" ] || fail "results folder $1 not found"
results=$(realpath "$1")
spef=$(realpath "${2:-$results/6_final.spef}")
started=$(date +%s)

# Check the tools and the files
for tool in openroad make python3 sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$results/6_final.v" "$spef"; do
  [ -s "$file" ] || fail "$file missing or empty"
done
for mode in "${modes[@]}"; do
  [ -s "$root/flow/constraints/bru_$mode.sdc" ] || fail "flow/constraints/bru_$mode.sdc missing"
  for corner in "${corners[@]}"; do
    [ -s "$views/bru_${mode}_handoff_$corner.sdc" ] || fail "$views/bru_${mode}_handoff_$corner.sdc missing"
  done
done
echo "handoff_sdc: $results with $spef, hand-off files in $views"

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
declare -A libs
libs[slow]=${values[SLOW_LIB_FILES]}
libs[fast]=${values[FAST_LIB_FILES]}
libs[typ]="${values[TC_NLDM_LIB_FILES]} ${values[ADDITIONAL_LIBS]}"
export HANDOFF_RESULTS=$results HANDOFF_SPEF=$spef
export HANDOFF_LEFS="${values[TECH_LEF]} ${values[SC_LEF]} ${values[ADDITIONAL_LEFS]}"

# Time each mode and corner under both SDCs, one session each
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    dir=$out/$mode/$corner
    mkdir -p "$dir"
    for side in committed handoff; do
      if [ $side = committed ]; then
        sdc=$root/flow/constraints/bru_$mode.sdc
        contained=0
      else
        sdc=$views/bru_${mode}_handoff_$corner.sdc
        contained=1
      fi
      echo "handoff_sdc: $mode at $corner, $(basename "$sdc")"
      if ! HANDOFF_CHECK_SDC=$sdc HANDOFF_CHECK_REPORT=$dir/$side.rpt HANDOFF_CHECK_SELF_CONTAINED=$contained \
          HANDOFF_LIBS="${libs[$corner]}" openroad -no_splash -exit -threads "$threads" "$here/timing.tcl" \
          >"$dir/$side.log" 2>&1; then
        fail "$mode at $corner under $(basename "$sdc") stopped (log $dir/$side.log)"
      fi
      if grep -E '^(\[ERROR|Error)' "$dir/$side.log"; then
        fail "errors in $dir/$side.log"
      fi
      grep '^handoff_sdc:' "$dir/$side.log" || true
    done
  done
done

# Compare by port group
status=0
python3 "$here/compare.py" --out "$out" --views "$views" --constraints "$root/flow/constraints" \
  --netlist-sha256 "$(sha256sum < "$results/6_final.v" | cut -d' ' -f1)" \
  --spef-sha256 "$(sha256sum < "$spef" | cut -d' ' -f1)" \
  --modes "${modes[@]}" --corners "${corners[@]}" || status=$?
echo "handoff_sdc: $(($(date +%s) - started)) s, reports in $out"
exit $status
