#!/usr/bin/env bash
# Four-state reset simulation of ifec_top with Icarus. Extra arguments go to iverilog
# (for example -DSKIP_LANE_RESET). LANE_STANDIN replaces the lane with another file.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/xcheck"
mkdir -p "$build"

# Icarus 13 stops on constructs of the lane RTL (an enum assigned from a conditional
# without a cast, whole unpacked-array assignments, and a packed two-dimensional select
# that trips an internal assertion). The lane is therefore read by yosys-slang and written
# back as plain Verilog before simulation. The conversion keeps every flop and its reset,
# but its multiplexers may resolve an unknown select differently from the lane's if and
# case statements, so for the lane this checks the converted netlist, not the RTL text.
# The top's own RTL is simulated as written.
lane_file="${LANE_STANDIN:-}"
if [[ -z "$lane_file" ]]; then
  lane_file="$build/ifec_lane_plain.v"
  sources="$root/rtl/ifec_pkg.sv $root/rtl/lib/*.sv $root/rtl/macros/*.v"
  sources+=" $root/tests/unit/ICGx2_ASAP7_75t_L.sv $root/rtl/lane/*.sv"
  macros="--blackboxed-module fakeregfile_128x64 --blackboxed-module fakeregfile_32x46"
  macros+=" --blackboxed-module ICGx2_ASAP7_75t_L"
  if ! yosys -q -l "$build/lane_convert.log" \
      -p "read_slang $sources --top ifec_lane $macros" \
      -p "proc" \
      -p "opt_clean" \
      -p "write_verilog -noattr $lane_file" > /dev/null 2>&1; then
    tail -20 "$build/lane_convert.log"
    echo "XCHECK FAIL: the lane RTL could not be converted"
    exit 1
  fi
fi

if ! iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_reset_tb "$@" \
    "$root/rtl/ifec_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/macros/*.v \
    "$root/tests/unit/ICGx2_ASAP7_75t_L.sv" "$lane_file" "$root"/rtl/top/*.sv \
    "$root/tests/unit/xcheck_reset_tb.sv" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "XCHECK FAIL: Icarus could not compile the design"
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
grep -v '\$finish called' "$build/run.log"
grep -q '^XCHECK PASS' "$build/run.log"
