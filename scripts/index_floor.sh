#!/bin/sh
# Index engine floor bench of a part
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
name=index-floor
src=""
work=""
channels=""
without=""
with=""
queue_depth=""
set=all
simulator=${SIM_VERILATE:-}

fail() {
  echo "$name: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --name) name=$2; shift 2 ;;
    --src) src=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --channels) channels=$2; shift 2 ;;
    --without) without=$2; shift 2 ;;
    --with) with=$2; shift 2 ;;
    --queue-depth) queue_depth=$2; shift 2 ;;
    --set) set=$2; shift 2 ;;
    *) echo "$name: FAIL unknown option $1"; exit 1 ;;
  esac
done
start=$(date +%s)

# check the inputs
[ -n "$simulator" ] || fail "SIM_VERILATE is not set; give the two-state simulator command in it"
[ -n "$src" ] && [ -n "$work" ] && [ -n "$channels" ] || fail "give --src, --work and --channels"
src=$(cd "$src" 2>/dev/null && pwd) || fail "no source folder $src"
case "$set" in
  all|floor|enable) ;;
  *) fail "unknown case set $set, give all, floor or enable" ;;
esac

# the bench comes from the part's copy, which carries its bench patches
bench=$src/tb/unit/index_floor_tb.sv
[ -f "$bench" ] || fail "no bench $bench"
for patch in $without $with; do
  [ -f "$root/$patch" ] || fail "no patch $patch"
done
rm -rf "$work"
mkdir -p "$work/runs" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# take patches out of a copy of the RTL, add them, or cut its queue, for a bad input
if [ -n "$without$with$queue_depth" ]; then
  echo "$name: copying $src/rtl to $work/src"
  mkdir -p "$work/src"
  cp -r "$src/rtl" "$work/src/" || fail "cannot copy $src/rtl"
  src=$work/src
  for patch in $without; do
    echo "$name: taking $patch out of the copy"
    patch -p1 -R -s -d "$src" --no-backup-if-mismatch < "$root/$patch" || fail "$patch does not come out of $src"
  done
  for patch in $with; do
    echo "$name: applying $patch to the copy"
    patch -p1 -s -d "$src" --no-backup-if-mismatch < "$root/$patch" || fail "$patch does not apply to $src"
  done
fi
if [ -n "$queue_depth" ]; then
  # the queue pointers are as wide as the depth needs, so both change together
  bits=0
  while [ $((1 << bits)) -lt "$queue_depth" ]; do
    bits=$((bits + 1))
  done
  [ $((1 << bits)) -eq "$queue_depth" ] && [ "$bits" -ge 1 ] || fail "queue depth $queue_depth is not a power of 2"
  echo "$name: cutting the queue of the copy to $queue_depth records"
  sed -i -e "s/^\( *localparam int QUEUE_DEPTH = \)[0-9]*;/\1$queue_depth;/" \
    -e "s/^\( *logic *\)\[[0-9]*:0\]\( *queue_\(read\|write\);\)/\1[$((bits - 1)):0]\2/" "$src/rtl/smr_index_engine.sv"
  [ "$(grep -c "localparam int QUEUE_DEPTH = $queue_depth;" "$src/rtl/smr_index_engine.sv")" = 1 ] \
    && [ "$(grep -cE "logic *\[$((bits - 1)):0\] *queue_(read|write);" "$src/rtl/smr_index_engine.sv")" = 2 ] \
    || fail "the queue of $src/rtl/smr_index_engine.sv is not declared as expected"
fi
files="rtl/smr_pkg.sv rtl/smr_sync.sv rtl/smr_index_divider.sv rtl/smr_index_chain.sv rtl/smr_index_result.sv rtl/smr_index_engine.sv"
for file in $files; do
  [ -f "$src/$file" ] || fail "no $file in $src"
done
package=$(sed -n 's/^ *localparam int NUM_CHANNELS = \([0-9]*\);.*/\1/p' "$src/rtl/smr_pkg.sv")
[ "$package" = "$channels" ] || fail "the sources in $src have ${package:-no} channels a band, not $channels"
depth=$(sed -n 's/^ *localparam int QUEUE_DEPTH = \([0-9]*\);.*/\1/p' "$src/rtl/smr_index_engine.sv")
[ -n "$depth" ] || fail "no QUEUE_DEPTH in $src/rtl/smr_index_engine.sv"
echo "$name: $channels channels a band, index engine queue of $depth records, from $src"

# build the bench on the part's index engine
echo "$name: building the floor bench"
# shellcheck disable=SC2086
(cd "$src" && $simulator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module index_floor_tb \
  --Mdir "$work/obj" $files "$bench") > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "the floor bench did not build"; }
[ -x "$work/obj/Vindex_floor_tb" ] || fail "the build left no Vindex_floor_tb in $work/obj"

# A round of dumps of 64 samples takes 384 cycles at six cycles a sample,
# 459 at 117.5 MHz and 512 at 130.944 MHz. Each round length runs enable
# pulses on the highest band-channels, the same with a receiver reset in a
# pass that still has moved sums to read, and pulses at random.
periods="384 459 512"
seeds="1 2 3 4 5 6"
gaps="0 20 100"
highest_all=$((3 * channels - 1))
cases=""
if [ "$set" != enable ]; then
  for period in $periods; do
    cases="$cases p$period-highest-4:+period=$period,+windows=12,+enables=4"
    cases="$cases p$period-highest-$highest_all:+period=$period,+windows=12,+enables=$highest_all,+spread=16"
    cases="$cases p$period-reset:+period=$period,+windows=12,+enables=$highest_all,+spread=16,+reset_window=5"
    for seed in $seeds; do
      for gap in $gaps; do
        cases="$cases p$period-random-s$seed-g$gap:+period=$period,+windows=16,+random,+shuffle,+seed=$seed,+max_gap=$gap"
      done
    done
  done
fi

# Enable pulses that meet a record. The two highest band-channels are pulsed
# once a window, 0 to 47 cycles after their record is offered, in rounds in
# order and in rounds that start at a random band-channel. The lowest core
# clock that drops no sample gives NUM_CHANNELS cycles a sample, so the
# four-channel part adds rounds of 256 cycles (65.5 MHz), and on six channels
# it is the round of 384.
sweeps=48
sweep_periods=$periods
if [ "$channels" -eq 4 ]; then
  sweep_periods="256 $periods"
fi
if [ "$set" != floor ]; then
  for period in $sweep_periods; do
    cases="$cases p$period-sweep:+period=$period,+windows=$((sweeps + 3)),+enables=0,+sweep,+sweeps=$sweeps"
    cases="$cases p$period-sweep-shuffle:+period=$period,+windows=$((sweeps + 3)),+enables=0,+sweep,+sweeps=$sweeps,+shuffle"
  done
fi

# run the cases three at a time
jobs=${INDEX_FLOOR_JOBS:-3}
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "INDEX_FLOOR_JOBS must be 1 to 4, not $jobs"
echo "$name: running $(echo $cases | wc -w) cases, $jobs at a time"
running=0
for entry in $cases; do
  case_name=${entry%%:*}
  options=$(echo "${entry#*:}" | tr ',' ' ')
  # shellcheck disable=SC2086
  ( timeout 300 "$work/obj/Vindex_floor_tb" $options > "$work/runs/$case_name.log" 2>&1
    echo $? > "$work/runs/$case_name.status" ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

# check every case, which passes only with all its checks, its PASS line and exit status 0
passed=0
failed=""
fullest=0
longest=0
stage_names="offered queue reader writer ratio sums-waiting sums-step move summed gone"
stage_needed=8
stage_totals="0 0 0 0 0 0 0 0 0 0"
sweep_cases=0
for entry in $cases; do
  case_name=${entry%%:*}
  options=$(echo "${entry#*:}" | tr ',' ' ')
  log=$work/runs/$case_name.log
  status=$(cat "$work/runs/$case_name.status" 2>/dev/null)
  status=${status:-1}
  queue=$(sed -n 's/^index floor: fullest queue \([0-9]*\), longest pass \([0-9]*\) cycles$/\1/p' "$log")
  pass=$(sed -n 's/^index floor: fullest queue \([0-9]*\), longest pass \([0-9]*\) cycles$/\2/p' "$log")
  figures=$(sed -n 's/^index floor: \([0-9]* records in all, [0-9]* enable pulses .*\)$/\1/p' "$log")
  checks=$(grep -c '^index floor: check .*: PASS$' "$log")
  expected=10
  stages=""
  case "$options" in
    *reset_window*) expected=11 ;;
    *"+sweep "*)
      expected=14
      stages=$(sed -n 's/^index floor: stage of the record at each pulse: \(.*\)$/\1/p' "$log")
      ;;
  esac
  if [ $status -eq 0 ] && grep -q '^index floor: PASS$' "$log" && [ -n "$queue" ] && [ -n "$pass" ] \
    && [ "$checks" -eq "$expected" ] && { [ "$expected" -ne 14 ] || [ -n "$stages" ]; }; then
    passed=$((passed + 1))
    echo "$name: $case_name PASS, $checks checks, fullest queue $queue, longest pass $pass cycles, $figures"
    if [ -n "$stages" ]; then
      echo "$name: $case_name stage of the record at each pulse: $stages"
      # add this case's hits to the totals of the set
      counts=$(echo "$stages" | tr ',' '\n' | sed -n 's/^.* \([0-9][0-9]*\)$/\1/p' | tr '\n' ' ')
      [ "$(echo $counts | wc -w)" -eq 10 ] || fail "$case_name: unparsed stage line: $stages"
      stage_totals=$(echo "$stage_totals $counts" | awk '{ for (k = 1; k <= 10; k++) printf "%d ", $k + $(k + 10) }')
      sweep_cases=$((sweep_cases + 1))
    fi
  else
    failed="$failed $case_name"
    grep -m 5 '^index floor: ERROR' "$log"
    grep '^index floor: check .*: FAIL$' "$log"
    grep '^index floor: windows unlike the reference by stage: ' "$log"
    echo "$name: $case_name FAIL, fullest queue ${queue:-unknown} (exit $status, log $log)"
  fi
  if [ -n "$queue" ] && [ "$queue" -gt "$fullest" ]; then
    fullest=$queue
  fi
  if [ -n "$pass" ] && [ "$pass" -gt "$longest" ]; then
    longest=$pass
  fi
done

count=$(echo $failed | wc -w)
echo "$name: fullest queue $fullest of $depth, longest pass $longest cycles, seeds $(echo $seeds), $(($(date +%s) - start)) s"

# every stage that can hold a record must have met a pulse in the passing sweep cases
missing=""
if [ "$set" != floor ]; then
  summary=""
  k=1
  for stage in $stage_names; do
    hits=$(echo $stage_totals | cut -d' ' -f$k)
    summary="$summary${summary:+, }$stage $hits"
    if [ "$k" -le "$stage_needed" ] && [ "$hits" -eq 0 ]; then
      missing="$missing $stage"
    fi
    k=$((k + 1))
  done
  echo "$name: stage of the record at the pulses of $sweep_cases passing sweep cases: $summary"
fi

echo "$name: $passed passed, $count failed"
[ -z "$failed" ] || fail "failed:$failed"
[ -z "$missing" ] || fail "stages never met:$missing"
echo "$name: PASS"
