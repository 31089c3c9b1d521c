#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SCAN_OUT:-$root/build/scan/sim}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${SCAN_THREADS:-4}
simulator=${SCAN_SIMULATOR:-verilator}

fail() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

if [ $# -ne 1 ]; then
  fail "give one netlist (.v) or stitched database (.odb)"
fi
if [ "$simulator" != verilator ] && [ "$simulator" != icarus ]; then
  fail "SCAN_SIMULATOR is $simulator, not verilator or icarus"
fi
if [ ! -f "$1" ]; then
  fail "$1 not found"
fi
input=$(realpath "$1")
mkdir -p "$out"
cd "$root"

# Fail when the tools are missing
tools=(yosys openroad make)
if [ "$simulator" = icarus ]; then
  tools+=(iverilog vvp)
else
  tools+=(verilator)
fi
for tool in "${tools[@]}"; do
  if ! command -v "$tool" >/dev/null; then
    fail "$tool not found"
  fi
done

# Write the netlist of a database
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$out/netlist.v
  echo "netlist: write_verilog from $input"
  if ! SCAN_DATABASE=$input SCAN_NETLIST=$netlist openroad -no_splash -exit -threads "$threads" \
      tests/scan/write_netlist.tcl >"$out/netlist.log" 2>&1; then
    fail "netlist not written (log $out/netlist.log)"
  fi
fi
flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$netlist" || true)
echo "netlist: $netlist, $flops scan flip-flops"
if [ "$flops" -eq 0 ]; then
  fail "no scan flip-flops in the netlist"
fi

# Build cell models from the Liberty files that the flow reads at the slow corner
mapfile -t libraries < <(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$out/work" print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p' | tr ' ' '\n' | sed '/^$/d')
if [ "${#libraries[@]}" -eq 0 ]; then
  fail "the flow gives no Liberty files"
fi
echo "models: yosys read_liberty on ${#libraries[@]} Liberty files"
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
if ! yosys -q -l "$out/models.log" -p "${script}write_verilog -noattr $out/cells.v" >/dev/null 2>&1; then
  fail "cell models not built (log $out/models.log)"
fi

# Wrap the clock gate model under each ICG cell name in the netlist
# Yosys skips only the ICG cells, so any other cell without a model stops the build as unknown.
: >"$out/clock_gates.v"
for cell in $(grep -oE '^ *ICG[A-Za-z0-9_]+ ' "$netlist" | tr -d ' ' | sort -u || true); do
  echo "module $cell (input CLK, input ENA, input SE, output GCLK); scan_clock_gate gate (.*); endmodule" \
    >>"$out/clock_gates.v"
done
echo "models: clock gate model for $(wc -l <"$out/clock_gates.v") ICG cells"

# Build the bench with the netlist
# Verilator is the default, since it builds and shifts in about a minute. Icarus takes about nine
# minutes and keeps four states, so an unknown bit at a scan output shows as such.
sources=(tests/scan/scan_tb.sv "$netlist" "$out/cells.v" tests/scan/clock_gate.v "$out/clock_gates.v"
  tb/fakeram_256x128.sv)
status=0
case $simulator in
  verilator)
    # The clock gates and the lock-up latches are latches on purpose. The clock tree's dummy loads
    # (clkload*) leave their outputs open on purpose too.
    echo "build: verilator --binary --timing"
    if ! verilator --binary --timing -j "$threads" -Wno-LATCH -Wno-PINMISSING --top-module scan_tb --Mdir "$out/verilator" \
        -o scan_sim "${sources[@]}" >"$out/build.log" 2>&1; then
      grep -E '^%(Error|Warning)' "$out/build.log" | head -20 || true
      fail "build (log $out/build.log)"
    fi
    echo "run: scan_sim +flops=$flops"
    timeout 3600 "$out/verilator/scan_sim" "+flops=$flops" 2>&1 | tee "$out/run.log" || status=$?
    ;;
  icarus)
    # Compile the bench first so that its timescale covers the netlist
    echo "build: iverilog -g2012"
    if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_tb "${sources[@]}" >"$out/build.log" 2>&1; then
      grep -v "cannot be synthesized" "$out/build.log" | head -20 || true
      fail "build (log $out/build.log)"
    fi
    echo "run: vvp +flops=$flops"
    timeout 3600 vvp -n "$out/scan.vvp" "+flops=$flops" 2>&1 | tee "$out/run.log" || status=$?
    ;;
esac

# Judge the summary and the exit status
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  fail "no summary line (exit $status, log $out/run.log)"
fi
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
if [ "$status" -ne 0 ]; then
  echo "FAIL: $simulator exit status $status"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
