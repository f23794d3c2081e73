#!/bin/sh
# Correlator dump notice check
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
name=corr-soon
work=""
bad=0
cases="l1 l2 l5 window"
simulator=${SIM_VERILATE:-}

fail() {
  echo "$name: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2; shift 2 ;;
    --bad) bad=1; shift ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done

# check the inputs
[ -n "$simulator" ] || fail "SIM_VERILATE is not set; give the two-state simulator command in it"
[ -n "$work" ] && [ $# -gt 0 ] || fail "give --work and one or more source folders"
for src in "$@"; do
  [ -f "$src/rtl/smr_corr_engine.sv" ] || fail "no correlator engine in $src"
  grep -q dump_soon "$src/tb/unit/corr_engine_tb.sv" \
    || fail "the correlator bench in $src checks no dump notice; its sources lack the mends' bench patch"
done
for case_name in $cases; do
  [ -f "$root/tests/cases/corr_$case_name.hex" ] || fail "no vectors corr_$case_name.hex"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# Build and run every case on one source folder. Sets caught when a run
# reports a notice mismatch. A build that fails stops the check.
run_cases() {
  label=$1
  src=$(cd "$2" && pwd)
  caught=0
  for case_name in $cases; do
    vectors=$root/tests/cases/corr_$case_name.hex
    config=$(grep -v '^//' "$vectors" | head -n 1)
    band=$((0x$(echo "$config" | cut -c 43-44)))
    channels=$((0x$(echo "$config" | cut -c 45-46)))
    build=$work/$label/band${band}_channels$channels
    if [ ! -x "$build/corr_engine_tb" ]; then
      echo "$name: building $label for band $band with $channels channels"
      mkdir -p "$build"
      (cd "$src" && $simulator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module corr_engine_tb \
        -GBAND="$band" -GNUM_CHANNELS="$channels" -f tb/unit/corr_engine.f --Mdir "$build" -o corr_engine_tb) \
        > "$build.log" 2>&1 || { tail -20 "$build.log"; fail "the bench of $label did not build"; }
    fi

    log=$work/$label/corr_$case_name.log
    "$build/corr_engine_tb" +vectors="$vectors" > "$log" 2>&1
    status=$?
    figure=$(grep -m 1 'dump_soon:' "$log" | sed 's/^ *dump_soon: //')
    [ -n "$figure" ] || { tail -5 "$log"; fail "$label corr_$case_name ended before its notice count (exit $status, log $log)"; }
    if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "$name: $label corr_$case_name PASS, $figure"
    else
      failed=$((failed + 1))
      grep -m 3 '^ERROR' "$log"
      echo "$name: $label corr_$case_name FAIL, $figure (exit $status, log $log)"
      grep -q '^ERROR: dump_soon' "$log" && caught=1
    fi
  done
}

# every part's sources
passed=0
failed=0
for src in "$@"; do
  run_cases "$(basename "$(dirname "$(cd "$src" && pwd)")")" "$src"
done
echo "$name: $passed passed, $failed failed"
good_failed=$failed

# Bad copies of the first part's engine. Each must fail on a notice
# mismatch, not on a dump record or a build.
missed=""
if [ $bad -eq 1 ]; then
  for mutant in \
    "window-3#s/SOON_SAMPLES = 12'd4/SOON_SAMPLES = 12'd3/" \
    "code-3#s/{1'b0, n_code_now, 2'd0}/{2'd0, n_code_now, 1'b0} + {3'd0, n_code_now}/" \
    "l2-no-cl-bit#s/{1'b0, chip_count_next, state_next\[STATE_BITS-1\]}/{1'b0, chip_count_next, 1'b0}/" \
    "window-off-by-one#s/dump_samples - 12'd1 - window_count/dump_samples - window_count/"; do
    label=bad-${mutant%%#*}
    copy=$work/$label/src
    echo "$name: $label, copying $1"
    mkdir -p "$copy"
    cp -r "$1/rtl" "$1/tb" "$copy/" || fail "cannot copy $1"
    sed -i "${mutant#*#}" "$copy/rtl/smr_corr_engine.sv"
    cmp -s "$1/rtl/smr_corr_engine.sv" "$copy/rtl/smr_corr_engine.sv" && fail "$label: the edit left the engine as it was"
    passed=0
    failed=0
    run_cases "$label" "$copy"
    if [ $caught -eq 1 ]; then
      echo "$name: $label caught, $failed of $((passed + failed)) cases failed"
    else
      missed="$missed $label"
      echo "$name: $label MISSED, no case reported a notice mismatch"
    fi
  done
  [ -z "$missed" ] || fail "bad copies that the check missed:$missed"
  echo "$name: every bad copy was caught"
fi

[ $good_failed -eq 0 ] || fail "$good_failed cases failed on the parts' sources"
echo "$name: PASS"
