#!/usr/bin/env bash
# make signoff: both revisions of both levels to GDS, the whole sign-off run of each of the four
# configurations (recorded in runs/signoff.csv) and the own checks, then the hand-off views of
# each revision. The strip partition is an ECO of the base's, and starts once the base's clock
# tree is built (it takes the base's scan chains from there), beside the base partition's routing;
# the base top is laid out on the views of the base partition's first ECO round, beside its last
# round, and its ECO and final database follow the partition's final views;
# the strip top is then laid out beside the base's sign-off runs. A failing sign-off run or check
# does not stop the rest; the script fails at the end if any did, or if any level's run ended
# with another verdict than SIGNOFF PASS (SIGNOFF OPEN exits 0 but signs nothing off). A failing
# build stops it.
set -u -o pipefail
threads=${THREADS:-8}
logs=build/signoff-all
mkdir -p "$logs"
failed=()
unsigned=()

build() {  # make arguments; stops the script on failure
  local log="$logs/make_$(echo "$*" | tr ' =/' '___').log"
  echo "build: make $* (log $log)"
  make "$@" > "$log" 2>&1 || { tail -20 "$log"; echo "FAIL build: make $*"; exit 1; }
}
check() {  # any command; its failure is counted
  echo "check: $*"
  "$@" || { failed+=("$*"); echo "FAIL: $*"; }
}
signoff_run() {  # configuration, out folder, variant
  local log="$logs/signoff_$2.log"
  echo "check: signoff run $1 ${3:+-D variant=$3} (log $log)"
  signoff run "$1" -j "$threads" --record --out "build/signoff/$2" ${3:+-D variant=$3} 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(verdict_of "$log")
  if [ "$status" -ne 0 ]; then
    failed+=("signoff run $1 ($2): ${verdict:-no verdict}, exit $status")
  elif [ "$verdict" != "SIGNOFF PASS" ]; then
    unsigned+=("$2: ${verdict:-no verdict line}")
  fi
}
verdict_of() {  # a sign-off log; prints the verdict of its last line, if it has one
  tail -n 1 "$1" | grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' || true
}
own_checks() {  # variant
  check make VARIANT="$1" scan-shift-lane vt-share-lane scan-shift-top vt-share-top flat-timing-top check-channels-top
}

build VARIANT=base lane-cts lane-macro-libs
build VARIANT=strip lane &
strip_lane=$!
# The base top is laid out on the partition's first ECO round's views, beside the partition's last
# rounds, up to its filled database; its ECO, final database and GDS take the partition's final
# views and GDS, so they follow the partition.
build VARIANT=base lane-views-eco
build VARIANT=base top-fill &
base_top=$!
build VARIANT=base lane
wait $base_top || { echo "FAIL build: make VARIANT=base top-fill"; exit 1; }
build VARIANT=base top
wait $strip_lane || { echo "FAIL build: make VARIANT=strip lane"; exit 1; }

build VARIANT=strip top &
strip_top=$!
signoff_run signoff/ifec_lane.toml ifec_lane-base base
signoff_run signoff/ifec_top.toml ifec_top-base base
own_checks base
wait $strip_top || { echo "FAIL build: make VARIANT=strip top"; exit 1; }

signoff_run signoff/ifec_lane_strip.toml ifec_lane-strip
signoff_run signoff/ifec_top.toml ifec_top-strip strip
own_checks strip
check make VARIANT=strip lane-strip-checks
check bash scripts/xcheck_reset.sh
check make VARIANT=base handoff
check make VARIANT=strip handoff

if [ ${#unsigned[@]} -gt 0 ]; then
  echo "make signoff: ${#unsigned[@]} not signed off:"
  printf '  %s\n' "${unsigned[@]}"
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: ${#failed[@]} failed:"
  printf '  %s\n' "${failed[@]}"
fi
if [ ${#unsigned[@]} -gt 0 ] || [ ${#failed[@]} -gt 0 ]; then
  exit 1
fi
echo "make signoff: every level signed off (SIGNOFF PASS) and every own check passed"
