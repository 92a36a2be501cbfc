#!/usr/bin/env bash
# Runs the unit test of the ECO rounds' repair wrapper (flow/common/repair_retry.tcl) in OpenROAD.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build/unit/repair_retry}"
mkdir -p "$build"
cd "$root"
status=0
TEST_DIR="$build" openroad -no_init -no_splash -exit tests/unit/repair_retry_test.tcl > "$build/test.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$' "$build/test.log" || true
summary=$(grep -E '^[0-9]+ passed, 0 failed$' "$build/test.log" || true)
if [[ $status -ne 0 || -z "$summary" ]]; then
  tail -20 "$build/test.log"
  echo "repair_retry test failed (exit $status)"
  exit 1
fi
