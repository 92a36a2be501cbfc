#!/usr/bin/env bash
# make signoff: both revisions of both levels to GDS, the whole sign-off run of each of the four
# configurations (recorded in runs/signoff.csv) and the own checks, then the hand-off views of
# each revision.
#
# Order: the strip partition is an ECO of the base's, and starts once the base's clock tree is
# built (it takes the base's scan chains from there), beside the base partition's routing; the
# base top is laid out on the views of the base partition's first ECO round, beside its last
# round, and its ECO and final database follow the partition's final views; the strip top is then
# laid out beside the base's sign-off runs.
#
# A failing build stops only what depends on it: the base partition's clock tree feeds every
# other build; each top needs its own revision's partition; a sign-off run, the own checks and
# the hand-off views of a level need that level's build. The rest goes on, and what was left out
# is listed at the end with the build that stopped it. A failing sign-off run or check does not
# stop the rest either. The script fails at the end if any build, run or check failed, if
# anything was left out, or if any level's run ended with another verdict than SIGNOFF PASS
# (SIGNOFF OPEN exits 0 but signs nothing off).
set -u -o pipefail
threads=${THREADS:-8}
logs=build/signoff-all
mkdir -p "$logs"
failed=()
unsigned=()
skipped=()

build() {  # make arguments; returns make's status (also run in the background)
  local log="$logs/make_$(echo "$*" | tr ' =/' '___').log"
  echo "build: make $* (log $log)"
  make "$@" > "$log" 2>&1 || { tail -20 "$log"; echo "FAIL build: make $*"; return 1; }
}
run_build() {  # make arguments; a failure is counted
  build "$@" || { failed+=("build: make $*"); return 1; }
}
waited() {  # pid of a background build, its make arguments; a failure is counted
  local pid=$1
  shift
  wait "$pid" || { failed+=("build: make $*"); return 1; }
}
skip() {  # what is left out, why
  echo "SKIP: $1 ($2)"
  skipped+=("$1: $2")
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

base_cts=0 base_eco=0 base_lane=0 base_top_fill=0 base_top=0 strip_lane=0 strip_top=0
strip_pid="" base_top_pid="" strip_top_pid=""

run_build VARIANT=base lane-cts lane-macro-libs && base_cts=1
if [ $base_cts = 1 ]; then
  build VARIANT=strip lane &
  strip_pid=$!
  # The base top is laid out on the partition's first ECO round's views, beside the partition's
  # last rounds, up to its filled database; its ECO, final database and GDS take the partition's
  # final views and GDS, so they follow the partition.
  run_build VARIANT=base lane-views-eco && base_eco=1
  if [ $base_eco = 1 ]; then
    build VARIANT=base top-fill &
    base_top_pid=$!
  fi
  run_build VARIANT=base lane && base_lane=1
  if [ -n "$base_top_pid" ]; then
    waited "$base_top_pid" VARIANT=base top-fill && base_top_fill=1
  fi
  if [ $base_lane = 1 ] && [ $base_top_fill = 1 ]; then
    run_build VARIANT=base top && base_top=1
  fi
  waited "$strip_pid" VARIANT=strip lane && strip_lane=1
fi
[ $base_cts = 1 ] || skip "every other build" "the base partition's clock tree did not build"
[ $base_eco = 0 ] && [ $base_cts = 1 ] && skip "base top" "the base partition's first ECO round did not build"
[ $base_lane = 0 ] && [ $base_eco = 1 ] && skip "base top after its filled database" "the base partition did not build"

if [ $strip_lane = 1 ]; then
  build VARIANT=strip top &
  strip_top_pid=$!
elif [ $base_cts = 1 ]; then
  skip "strip top" "the strip partition did not build"
fi

if [ $base_lane = 1 ]; then
  signoff_run signoff/ifec_lane.toml ifec_lane-base base
  check make VARIANT=base scan-shift-lane vt-share-lane
else
  skip "sign-off of ifec_lane-base and its own checks" "the base partition did not build"
fi
if [ $base_top = 1 ]; then
  signoff_run signoff/ifec_top.toml ifec_top-base base
  check make VARIANT=base scan-shift-top vt-share-top flat-timing-top check-channels-top
else
  skip "sign-off of ifec_top-base and its own checks" "the base top did not build"
fi
if [ -n "$strip_top_pid" ]; then
  waited "$strip_top_pid" VARIANT=strip top && strip_top=1
fi

if [ $strip_lane = 1 ]; then
  signoff_run signoff/ifec_lane_strip.toml ifec_lane-strip
  check make VARIANT=strip scan-shift-lane vt-share-lane
  check make VARIANT=strip lane-strip-checks
else
  skip "sign-off of ifec_lane_strip-final and its own checks" "the strip partition did not build"
fi
if [ $strip_top = 1 ]; then
  signoff_run signoff/ifec_top.toml ifec_top-strip strip
  check make VARIANT=strip scan-shift-top vt-share-top flat-timing-top check-channels-top
else
  skip "sign-off of ifec_top-strip and its own checks" "the strip top did not build"
fi
check bash scripts/xcheck_reset.sh
if [ $base_lane = 1 ] && [ $base_top = 1 ]; then
  check make VARIANT=base handoff
else
  skip "hand-off views of the base revision" "a level of it did not build"
fi
if [ $strip_lane = 1 ] && [ $strip_top = 1 ]; then
  check make VARIANT=strip handoff
else
  skip "hand-off views of the strip revision" "a level of it did not build"
fi

if [ ${#unsigned[@]} -gt 0 ]; then
  echo "make signoff: ${#unsigned[@]} not signed off:"
  printf '  %s\n' "${unsigned[@]}"
fi
if [ ${#skipped[@]} -gt 0 ]; then
  echo "make signoff: ${#skipped[@]} left out:"
  printf '  %s\n' "${skipped[@]}"
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: ${#failed[@]} failed:"
  printf '  %s\n' "${failed[@]}"
fi
if [ ${#unsigned[@]} -gt 0 ] || [ ${#skipped[@]} -gt 0 ] || [ ${#failed[@]} -gt 0 ]; then
  exit 1
fi
echo "make signoff: every level signed off (SIGNOFF PASS) and every own check passed"
