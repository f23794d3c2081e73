#!/usr/bin/env bash
# Timing exception proofs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
sby=${SBY:-sby}
bad=0
name=

say() {
  echo "formal: ${name:-}${name:+: }$*"
}

fail() {
  say "FAIL $*"
  exit 1
}

# read the options
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1 ;;
    --out) out=${2:?--out needs a folder}; shift ;;
    -*) fail "unknown option $1 (use --bad, --out DIR, then a proof name)" ;;
    *) name=$1 ;;
  esac
  shift
done
[ -n "$name" ] || fail "no proof named"
[ -f "$root/formal/$name.sby" ] || fail "formal/$name.sby is missing"
command -v "$sby" > /dev/null || fail "$sby is not on PATH"
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
cd "$root"

# Each bad input changes one line of one RTL file in a copy: the file, the
# text and its replacement. The proof must then end with a counterexample at
# the assertion named last, not with an error or a time-out.
case $name in
  miso_quiet)
    bad_inputs=("smr_spi_frame.sv@assign word_due     = dummy_end@assign word_due     = command_end@assert (!spi_miso)") ;;
  miso_enable)
    bad_inputs=("smr_spi_slave.sv@assign spi_miso_oe = ~spi_cs_n;@assign spi_miso_oe = rst_n ? ~spi_cs_n : 1'b0;@assert (spi_miso_oe == !spi_cs_n)") ;;
  frame_hold)
    bad_inputs=("smr_clock_reset.sv@frame_armed <= 1'b0;@frame_armed <= 1'b1;@assert (!rst_frame_n)"
                "smr_spi_frame.sv@if (late_shifting || write_drop)@if (late_shifting || !write_drop)@assert (state == last_state)") ;;
  *)
    fail "no bad input is defined for this proof" ;;
esac

# run one job in a folder, leaving its status in $status
prove() {
  local job=$1
  local work=$2
  mkdir -p "$work"
  say "proving $job in $work/run"
  "$sby" -f -d "$work/run" "$job" > "$work/sby.log" 2>&1
  code=$?
  status=$(head -n 1 "$work/run/status" 2>/dev/null | awk '{print $1}')
  [ -n "$status" ] || status=NONE
  grep -E 'summary: engine|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
}

# the proof on the design
if [ $bad -eq 0 ]; then
  prove "formal/$name.sby" "$out/$name"
  [ $code -eq 0 ] && [ "$status" = PASS ] || fail "status $status, exit code $code; see $out/$name/sby.log"
  say "PASS"
  exit 0
fi

# the proof on each bad input, from a copy of the job that reads the changed file
count=0
for entry in "${bad_inputs[@]}"; do
  IFS='@' read -r bad_file bad_from bad_to bad_assert <<< "$entry"
  count=$((count + 1))
  work=$out/bad/$name-$count
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "rtl/$bad_file" "$work/rtl/$bad_file"
  sed -i "s/$bad_from/$bad_to/" "$work/rtl/$bad_file"
  changed=$(diff "rtl/$bad_file" "$work/rtl/$bad_file" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "bad input $count changed $changed lines of $bad_file, not 1"
  say "bad input $count: $(diff "rtl/$bad_file" "$work/rtl/$bad_file" | grep '^>' | sed 's/^> *//') in $bad_file"
  sed "s#^rtl/$bad_file\$#$work/rtl/$bad_file#" "formal/$name.sby" > "$work/$name.sby"
  grep -q "^$work/rtl/$bad_file\$" "$work/$name.sby" || fail "formal/$name.sby does not read rtl/$bad_file"
  prove "$work/$name.sby" "$work"
  [ "$status" = FAIL ] || fail "bad input $count ended with status $status, exit code $code, not a counterexample"
  line=$(grep -m 1 'failed assertion' "$work/sby.log" | grep -o "$name\.sv:[0-9]*")
  [ -n "$line" ] || fail "bad input $count failed without a counterexample in $work/sby.log"
  grep -Fq "$bad_assert" "formal/$name.sv" || fail "the assertion $bad_assert is not in formal/$name.sv"
  sed -n "${line#*:}p" "formal/$name.sv" | grep -Fq "$bad_assert" \
    || fail "bad input $count failed at $line, not at $bad_assert"
  say "bad input $count failed at $line, as it must"
done
say "every bad input failed, as it must"
