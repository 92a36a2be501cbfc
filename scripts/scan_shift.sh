#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/checks/scan_shift"
top=""
blocks=()
damage=()
margin=64
seed=1
while [[ $# -gt 0 ]]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --block) blocks+=("$2"); shift 2 ;;
    --break) damage=(--break "$2"); shift 2 ;;
    --margin) margin=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -*)
      echo "usage: scan_shift.sh [--out DIR] [--top NAME] [--block DB]... [--break si|skip|gate] [--margin BITS] [--seed N] DB"
      echo "DB and each block are an .odb or a .v; a block gives the netlist of a hardened instance."
      exit 2 ;;
    *) db=$1; shift ;;
  esac
done
fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
[[ -n "${db:-}" ]] || fail "no database given"
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
start=$SECONDS

# NETLISTS
netlist_of() {
  local source=$1 target=$2
  [[ -f "$source" ]] || fail "no file $source"
  case "$source" in
    *.odb)
      rm -f "$target"
      SCAN_DB="$source" SCAN_NETLIST="$target" openroad -no_init -no_splash -exit \
        "$root/scripts/scan/write_netlist.tcl" > "$target.log" 2>&1 || { tail -5 "$target.log"; fail "openroad could not write $target"; }
      [[ -s "$target" ]] || fail "openroad wrote no netlist from $source" ;;
    *.v) cp "$source" "$target" ;;
    *) fail "$source is neither an .odb nor a .v" ;;
  esac
}
netlists=("$out/level.v")
netlist_of "$db" "$out/level.v"
for index in "${!blocks[@]}"; do
  netlist_of "${blocks[$index]}" "$out/block_$index.v"
  netlists+=("$out/block_$index.v")
done
if [[ -z "$top" ]]; then
  top=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$out/level.v")
fi
echo "netlist: $top from $db ($((SECONDS - start)) s)"

# CELL MODELS AND CHAINS
macros=("$root"/rtl/macros/*.v)
python3 "$root/scripts/scan/liberty_models.py" --lib-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" \
  --macros "${macros[@]}" --models "$out/cell_models.v" --cells "$out/cells.json" "${netlists[@]}" \
  || fail "no cell models"
python3 "$root/scripts/scan/trace_chains.py" --cells "$out/cells.json" --macros "${macros[@]}" \
  --top "$top" --margin "$margin" --seed "$seed" "${damage[@]}" \
  --report "$out/chains.txt" --testbench "$out/scan_shift_tb.sv" "${netlists[@]}" \
  || fail "chains not traced"
echo "models and chains: $((SECONDS - start)) s"

# SIMULATION
rm -rf "$out/obj"
verilator --binary -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --top-module scan_shift_tb -I"$root/scripts/scan" --Mdir "$out/obj" -o scan_shift \
  "$out/cell_models.v" "${macros[@]}" "${netlists[@]}" "$out/scan_shift_tb.sv" > "$out/verilator.log" 2>&1 \
  || { grep -m 20 -E '%Error|error:' "$out/verilator.log"; fail "Verilator could not build the testbench"; }
echo "built: $((SECONDS - start)) s"

"$out/obj/scan_shift" +verilator+seed+$seed > "$out/simulation.log" 2>&1 || true
grep -vE '^- ' "$out/simulation.log"
echo "simulated: $((SECONDS - start)) s"
grep -q '^SCAN SHIFT PASS' "$out/simulation.log" || grep -q '^SCAN SHIFT FAIL' "$out/simulation.log" \
  || fail "the simulation ended without a verdict"
grep -q '^SCAN SHIFT PASS' "$out/simulation.log"
