#!/usr/bin/env bash
# Murphi models of the slot scheduler
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir="$root/model/murphi"
build_dir="$root/build/model"
threads=4
time_limit=${MODEL_TIME_LIMIT:-300}
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done

# Take the digit buffer depth from the RTL, or model both candidates
depths=${DIGIT_DEPTHS:-}
if [[ -z "$depths" ]]; then
  depths=$(sed -n 's/^ *localparam int DIGIT_DEPTH = \([0-9]*\);.*/\1/p' \
    "$root/rtl/bru.sv" "$root/rtl/bru_scheduler.sv" 2>/dev/null | head -n 1 || true)
fi
if [[ -z "$depths" ]]; then
  echo "model: no DIGIT_DEPTH in the RTL, modelling depths 3 and 4"
  depths="3 4"
fi

# Write a copy of a model with some constants changed, failing on a missed edit
configure() {
  local model=$1 output=$2
  shift 2
  cp "$source_dir/$model.m" "$output"
  local setting name value
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $name: " "$output"; then
      echo "model: $model.m has no constant $name" >&2
      return 1
    fi
    sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$output"
  done
}

# Pick the first error that a verifier reports
finding() {
  grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|read of undefined' "$1" \
    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //' || true
}

# Build and run one configuration; expect is empty for a clean run, or the
# message that the bad variant must produce
check() {
  local run=$1 model=$2 expect=$3
  shift 3
  local dir="$build_dir/$run"
  local verdict
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "model: $run ..."

  if ! configure "$model" "$dir/$model.m" "$@" \
      || ! rumur --threads "$threads" --output "$dir/$model.c" "$dir/$model.m" \
           > "$dir/rumur.log" 2>&1 \
      || ! cc -O2 -mcx16 -std=c11 -o "$dir/$model" "$dir/$model.c" -lpthread \
           > "$dir/cc.log" 2>&1; then
    verdict="BUILD ERROR (see $dir)"
    failures=$((failures + 1))
    echo "model: $run: $verdict"
    return 0
  fi

  local start=$SECONDS status=0
  timeout "$time_limit" "$dir/$model" > "$dir/check.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$dir/check.log" | tail -n 1)

  local found
  found=$(finding "$dir/check.log")

  if [[ $status -eq 124 ]]; then
    verdict="TIME OUT after ${time_limit} s"
    failures=$((failures + 1))
  elif [[ -z "$expect" ]]; then
    if [[ $status -eq 0 ]] && grep -q "No error found" "$dir/check.log"; then
      verdict="PASS, ${states:-?} states, ${seconds} s"
    else
      verdict="FAIL: ${found:-status $status}"
      failures=$((failures + 1))
    fi
  else
    if [[ $status -ne 0 && "$found" == *"$expect"* ]]; then
      verdict="CAUGHT, $found, ${seconds} s"
    else
      verdict="NOT CAUGHT, expected \"$expect\" (status $status)"
      failures=$((failures + 1))
    fi
  fi
  echo "model: $run: $verdict"
}

# Models of the design
check streams streams ""
for depth in $depths; do
  check "pipeline_depth$depth" pipeline "" DIGIT_DEPTH="$depth"
  check "pipeline_reset_depth$depth" pipeline "" DIGIT_DEPTH="$depth" RESET=true
done

# Bad variants, each must be caught
depth=${depths##* }
check streams_ready_at_last_product streams "rotation read passes a pending write-back" VARIANT=1
check streams_update_stall streams "every started step can finish" VARIANT=2
check streams_no_parity streams "two accesses meet one macro" VARIANT=3
check streams_no_drain streams "two accesses meet one macro" VARIANT=4
check streams_load_state_only streams "load word for a slot that is not idle or loading" VARIANT=5
check streams_busy_load streams "load word for a slot that is not idle or loading" VARIANT=6
check pipeline_small_skid pipeline "push into a full digit buffer" DIGIT_DEPTH="$depth" VARIANT=1
check pipeline_write_early pipeline "no two accesses meet one macro" DIGIT_DEPTH="$depth" VARIANT=2
check pipeline_hold_on_advance pipeline "held rotation group overwritten" DIGIT_DEPTH="$depth" VARIANT=3
check pipeline_gated_reset pipeline "digit beat lost, duplicated or reordered" DIGIT_DEPTH="$depth" RESET=true VARIANT=4
check pipeline_issue_at_advance pipeline "beat stalled in the read registers" DIGIT_DEPTH="$depth" VARIANT=5
check pipeline_no_parity pipeline "no two accesses meet one macro" DIGIT_DEPTH="$depth" VARIANT=6

if [[ $failures -ne 0 ]]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs passed"
