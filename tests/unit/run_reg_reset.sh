#!/usr/bin/env bash
# Builds and runs the register read sweep over lane resets with Verilator, on an empty lane.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build/unit/reg_reset}"
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNDRIVEN \
  --top-module reg_reset_tb --Mdir "$build/obj" -o reg_reset \
  -I"$root/rtl" \
  "$root/rtl/ifec_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/macros/*.v "$root/tests/unit/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/lane_standin.sv" "$root"/rtl/top/*.sv \
  "$root/tests/unit/reg_reset_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# Three phases of clk_reg against clk_lane, a third of a lane period apart. The simulator's own
# closing note is left out of each log.
passed=0
failed=0
for start in 1300 1582 1864; do
  log="$build/run_$start.log"
  "$build/obj/reg_reset" +verilator+quiet +reg_start_ps=$start > "$log" 2>&1 || true
  grep -v 'Verilog \$finish$' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [[ -z "$summary" ]]; then
    echo "clk_reg start $start ps: no summary"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | awk '{print $1}')))
  failed=$((failed + $(echo "$summary" | awk '{print $3}')))
done
echo "$passed passed, $failed failed"
[[ "$failed" == "0" ]]
