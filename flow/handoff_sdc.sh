#!/usr/bin/env bash
# Hand-off constraints from a routed block
# Usage: handoff_sdc.sh RESULTS RUN [SPEF]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(realpath -m "${HANDOFF_VIEWS:-$root/views}")
logs=$(realpath -m "${HANDOFF_LOGS:-$root/build/handoff_sdc}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
modes=(func shift)
corners=(slow typ fast)

fail() {
  echo "handoff_sdc: FAIL: $1"
  exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  fail "give the results folder, the run's name and, if not RESULTS/6_final.spef, the SPEF"
fi
[ -d "$1" ] || fail "results folder $1 not found"
results=$(realpath "$1")
run=$2
spef=$(realpath "${3:-$results/6_final.spef}")
for file in "$results/6_final.v" "$spef"; do
  [ -s "$file" ] || fail "$file missing or empty"
done
command -v openroad >/dev/null || fail "openroad not found"

# Take the platform's files from the flow's own settings
mkdir -p "$logs"
setting() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$logs/flow" "print-$1" 2>/dev/null | sed -n "s/^$1: //p" | grep .
}
declare -A values
for name in TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES; do
  values[$name]=$(setting "$name") || fail "the flow gives no $name"
done
declare -A libs
libs[slow]=${values[SLOW_LIB_FILES]}
libs[fast]=${values[FAST_LIB_FILES]}
libs[typ]="${values[TC_NLDM_LIB_FILES]} ${values[ADDITIONAL_LIBS]}"

# Write each mode at each corner, one session each
cd "$root"
echo "handoff_sdc: run $run, $results, parasitics $spef"
export HANDOFF_RESULTS=$results HANDOFF_SPEF=$spef HANDOFF_RUN=$run
export HANDOFF_LEFS="${values[TECH_LEF]} ${values[SC_LEF]} ${values[ADDITIONAL_LEFS]}"
export HANDOFF_NETLIST_SHA256=$(sha256sum < "$results/6_final.v" | cut -d' ' -f1)
export HANDOFF_SPEF_SHA256=$(sha256sum < "$spef" | cut -d' ' -f1)
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    output=$views/bru_${mode}_handoff_$corner.sdc
    log=$logs/${mode}_$corner.log
    echo "handoff_sdc: $mode at $corner"
    if ! HANDOFF_SDC=flow/constraints/bru_$mode.sdc HANDOFF_OUTPUT=$output HANDOFF_CORNER=$corner \
        HANDOFF_LIBS="${libs[$corner]}" openroad -no_splash -exit -threads 2 "$root/flow/handoff_sdc.tcl" \
        >"$log" 2>&1; then
      rm -f "$output"
      fail "$mode at $corner stopped (log $log)"
    fi
    if grep -E '^(\[ERROR|Error)' "$log"; then
      rm -f "$output"
      fail "errors in $log"
    fi
    grep '^handoff_sdc:' "$log"
  done
done
echo "handoff_sdc: wrote ${#modes[@]} modes at ${#corners[@]} corners into $views"
