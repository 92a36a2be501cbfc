#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/aligner
mkdir -p "$out"

verilator --binary --timing -j 4 --Mdir "$out/obj" -o bit_aligner_tb \
  -Wall -Wno-UNUSEDPARAM \
  --top-module bit_aligner_tb \
  "$root/rtl/ifec_pkg.sv" \
  "$root/rtl/lane/am_lock.sv" \
  "$root/rtl/lane/bit_aligner.sv" \
  "$root/tests/unit/bit_aligner_tb.sv" > "$out/build.log"

# Drop the simulator's own closing lines so that the count is the last line.
"$out/obj/bit_aligner_tb" +verilator+quiet 2>&1 \
  | grep -v -E '^(- .*Verilog \$finish|\[[0-9]+\] %Fatal|%Error: .*Verilog \$stop|Aborting)'
