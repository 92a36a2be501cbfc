#!/usr/bin/env bash
# Builds and runs the ifec_top smoke test with Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/top"
mkdir -p "$build"

# The lane body is taken from rtl/lane unless LANE_STANDIN names another file.
lane_files=("$root"/rtl/lane/*.sv)
if [[ -n "${LANE_STANDIN:-}" ]]; then
  lane_files=("$LANE_STANDIN")
fi

verilator --binary --timing -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNDRIVEN \
  --top-module ifec_top_smoke_tb --Mdir "$build/obj" -o ifec_top_smoke \
  -I"$root/rtl" \
  "$root/rtl/ifec_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/macros/*.v "$root/tests/unit/ICGx2_ASAP7_75t_L.sv" \
  "${lane_files[@]}" "$root"/rtl/top/*.sv \
  "$root/tests/unit/ifec_top_smoke_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# The simulator's own closing note is left out so the summary is the last line.
"$build/obj/ifec_top_smoke" +verilator+quiet > "$build/run.log" 2>&1 || true
grep -v 'Verilog \$finish$' "$build/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [[ -z "$summary" ]]; then
  echo "0 passed, 1 failed"
  exit 1
fi
failed=$(echo "$summary" | awk '{print $3}')
[[ "$failed" == "0" ]]
