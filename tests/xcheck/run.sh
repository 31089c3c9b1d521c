#!/usr/bin/env bash
# Four-state simulation after reset

set -euo pipefail

# Take the RTL from this checkout, or from the directory given as the first argument, which
# must hold the files that design.json lists (a modified copy, for example).
root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
out="$root/build/xcheck"
mkdir -p "$out"
cd "$root"

# Fail when the tools are missing
for tool in iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# List the RTL from design.json
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + "/" + name)
' "$source_root")
echo "rtl: ${#rtl[@]} files from $source_root"

# Compile the bench first so that its timescale covers the RTL
echo "build: iverilog -g2012"
if ! iverilog -g2012 -o "$out/bru_xcheck.vvp" -s bru_xcheck_tb \
    tests/xcheck/bru_xcheck_tb.sv "${rtl[@]}" tb/fakeram_256x128.sv tests/xcheck/ICGx1_ASAP7_75t_R.v \
    >"$out/build.log" 2>&1; then
  grep -v "cannot be synthesized" "$out/build.log" || true
  echo "FAIL: build (log $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run and echo the progress
echo "run: vvp"
status=0
timeout 600 vvp -n "$out/bru_xcheck.vvp" 2>&1 | tee "$out/run.log" || status=$?

# Judge the summary, assertions and exit status
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "FAIL: no summary line (exit $status, log $out/run.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
assertions=$(grep -c -E '^(ERROR|FATAL)' "$out/run.log" || true)
if [ "$assertions" -gt 0 ]; then
  echo "FAIL: $assertions assertion messages from the RTL"
  failed=$((failed + 1))
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL: vvp exit status $status"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
