#!/usr/bin/env bash
# Unit testbenches of the stream ports and the register port

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/unit"
mkdir -p "$out"
cd "$root"

passed=0
failed=0

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "FAIL: iverilog or vvp not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# Compile one bench
build() {
  local name=$1
  shift
  echo "build $name"
  if ! iverilog -g2012 -o "$out/$name.vvp" "$@" >"$out/$name.build.log" 2>&1; then
    cat "$out/$name.build.log"
    echo "FAIL $name: build"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one bench with its arguments and look for its pass line
run() {
  local name=$1
  local args=$2
  local log="$out/$name.${args//[+= ]/_}.log"
  timeout 300 vvp -n "$out/$name.vvp" $args >"$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $name" "$log" && ! grep -q -E "ERROR|FAIL" "$log"; then
    echo "PASS $name $args"
    passed=$((passed + 1))
  else
    grep -E "ERROR|FAIL" "$log" | head -5
    echo "FAIL $name $args (exit $status, log $log)"
    failed=$((failed + 1))
  fi
}

# Run one bench that must trip an assertion
run_trip() {
  local name=$1
  local args=$2
  local text=$3
  local log="$out/$name.${args//[+= ]/_}.log"
  timeout 300 vvp -n "$out/$name.vvp" $args >"$log" 2>&1
  if grep -q "$text" "$log"; then
    echo "PASS $name $args (assertion fired)"
    passed=$((passed + 1))
  else
    echo "FAIL $name $args: assertion did not fire (log $log)"
    failed=$((failed + 1))
  fi
}

if build sram tb/unit/sram_tb.sv rtl/bru_sram.sv tb/fakeram_256x128.sv; then
  run sram "+seed=1"
fi

if build stream_in tb/unit/stream_in_tb.sv rtl/bru_stream_in.sv; then
  for seed in 1 2 3; do
    run stream_in "+seed=$seed"
  done
fi

if build stream_out tb/unit/stream_out_tb.sv rtl/bru_stream_out.sv; then
  for seed in 1 2 3; do
    run stream_out "+seed=$seed"
  done
  run_trip stream_out "+seed=1 +overfill" "push into a full buffer"
fi

if build reg_port tb/unit/reg_port_tb.sv rtl/bru_pkg.sv rtl/bru_sync.sv rtl/bru_reset_sync.sv \
    rtl/bru_reg_cfg.sv rtl/bru_reg_clk.sv rtl/bru_registers.sv; then
  for seed in 1 2 3 4 5 6; do
    run reg_port "+seed=$seed"
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
