#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/chase"
package="$root/rtl/ifec_pkg.sv"

# An optional argument sets LRP_COUNT in a copy of the package, so the checkout
# itself is never edited.
if [ $# -ge 1 ]; then
  build="$build/lrp$1"
  mkdir -p "$build"
  sed -E "s/(localparam int LRP_COUNT *= *)[0-9]+/\1$1/" "$package" > "$build/ifec_pkg.sv"
  package="$build/ifec_pkg.sv"
fi
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -j 4 \
  --Mdir "$build/obj" --top-module chase_decoder_tb -o chase_decoder_tb \
  "$package" "$root"/rtl/lane/chase_*.sv "$root/tests/unit/chase_decoder_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

# Verilator prints its own lines after $finish or $stop. They are dropped so that
# the summary stays last, and the exit status of the simulation is kept.
status=0
"$build/obj/chase_decoder_tb" +verilator+quiet > "$build/sim.log" 2>&1 || status=$?
grep -v -e 'Verilog \$finish' -e 'Verilog \$stop' -e '^Aborting' "$build/sim.log" || true
exit $status
