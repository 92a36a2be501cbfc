#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$(cd "$here/../.." && pwd)/build/model}
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

failed=0

check() {
  name=$1
  model=$2
  shift 2
  source=$work/$name.m
  cp "$here/$model.m" "$source"

  for setting in "$@"; do
    constant=${setting%%=*}
    if ! grep -q "^  $constant: " "$source"; then
      echo "$name: $model.m has no constant $constant"
      failed=1
      return
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: ${setting#*=};/" "$source"
  done
  # MODEL_SET="NAME=value ..." reaches every model that declares NAME
  for setting in ${MODEL_SET:-}; do
    constant=${setting%%=*}
    sed -i "s/^  $constant: [^;]*;/  $constant: ${setting#*=};/" "$source"
  done

  if ! rumur --threads 4 --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $work/$name.rumur.log"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread 2> "$work/$name.cc.log"; then
    echo "$name: compile failed, see $work/$name.cc.log"
    failed=1
    return
  fi

  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$work/$name.log")
  seconds=$(sed -n 's/.* rules fired in \([0-9][0-9]*\)s\./\1/p' "$work/$name.log")

  if [ "$status" -eq 0 ] && grep -q "No error found" "$work/$name.log" && [ -n "$states" ]; then
    printf '%-32s pass  %9s states  %4s s\n' "$name" "$states" "$seconds"
  else
    if [ "$status" -eq 124 ]; then
      reason="over five minutes"
    else
      reason=$(sed -n '/error trace for the error/{n;n;p;}' "$work/$name.log" | sed 's/^[[:space:]]*//')
      [ -n "$reason" ] || reason="exit status $status"
    fi
    printf '%-32s FAIL  %9s states  %4s s  %s\n' "$name" "${states:-?}" "${seconds:-?}" "$reason"
    echo "  trace in $work/$name.log"
    failed=1
  fi
}

# SWITCH PROTOCOL
check switch_one_fault switch_protocol START_LOCKED=true BURSTS=1 MISREADS=1 FAULTS=1
check switch_three_bursts switch_protocol START_LOCKED=true BURSTS=3 MISREADS=0 FAULTS=3
check switch_start_up switch_protocol START_LOCKED=false BURSTS=2 MISREADS=0 FAULTS=2
check switch_start_up_misread switch_protocol START_LOCKED=false BURSTS=0 MISREADS=1 FAULTS=1
check switch_burst_misread switch_protocol START_LOCKED=true BURSTS=1 MISREADS=1 FAULTS=2
check switch_bursts_misread switch_protocol START_LOCKED=true BURSTS=3 MISREADS=1 FAULTS=4
check switch_start_up_bursts_misread switch_protocol START_LOCKED=false BURSTS=2 MISREADS=1 FAULTS=3

# PATH SELECT
check path_select path_select

exit $failed
