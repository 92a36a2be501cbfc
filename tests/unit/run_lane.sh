#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/lane
mkdir -p "$out"

verilator --binary --timing -j 4 --Mdir "$out/obj" -o ifec_lane_tb \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module ifec_lane_tb \
  "$root/rtl/ifec_pkg.sv" \
  "$root"/rtl/lib/*.sv \
  "$root"/rtl/macros/*.v \
  "$root"/rtl/lane/*.sv \
  "$root/tests/unit/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/ifec_lane_tb.sv" > "$out/build.log" 2>&1

"$out/obj/ifec_lane_tb" "$@"
