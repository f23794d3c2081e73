#!/bin/sh
# Loop and index unit benches of a part
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
name=unit-engines
src=""
cases=""
work=""
channels=""
index_options=""
without=""
with=""
python=${PYTHON:-python3}
simulator=${SIM_VERILATE:-}

fail() {
  echo "$name: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --name) name=$2; shift 2 ;;
    --src) src=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --channels) channels=$2; shift 2 ;;
    --index-options) index_options=$2; shift 2 ;;
    --without) without=$2; shift 2 ;;
    --with) with=$2; shift 2 ;;
    *) echo "$name: FAIL unknown option $1"; exit 1 ;;
  esac
done

# check the inputs
[ -n "$simulator" ] || fail "SIM_VERILATE is not set; give the two-state simulator command in it"
[ -n "$src" ] && [ -n "$cases" ] && [ -n "$work" ] && [ -n "$channels" ] \
  || fail "give --src, --cases, --work and --channels"
src=$(cd "$src" 2>/dev/null && pwd) || fail "no source folder $src"
cases=$(cd "$cases" 2>/dev/null && pwd) || fail "no vector folder $cases"
for patch in $without $with; do
  [ -f "$root/$patch" ] || fail "no patch $patch"
done
rm -rf "$work"
mkdir -p "$work/cases" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# take patches out of a copy of the sources, or add them, for a bad input
if [ -n "$without$with" ]; then
  echo "$name: copying $src to $work/src"
  mkdir -p "$work/src"
  cp -r "$src/rtl" "$src/tb" "$work/src/" || fail "cannot copy $src"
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
for file in tb/unit/loop_engine_tb.f tb/unit/index_engine_tb.f; do
  [ -f "$src/$file" ] || fail "no $file in $src"
done
grep -q STIM_NOTICE "$src/tb/unit/loop_engine_tb.sv" \
  || fail "the loop bench in $src drives no dump notice; its sources lack the mends' bench patch"
package=$(sed -n 's/^ *localparam int NUM_CHANNELS = \([0-9]*\);.*/\1/p' "$src/rtl/smr_pkg.sv")
[ "$package" = "$channels" ] || fail "the sources in $src have ${package:-no} channels a band, the vectors $channels"

# regenerate the vectors and compare them with the committed ones
echo "$name: writing the mended vectors for $channels channels into $work/cases"
"$python" "$root/model/make_loop_vectors.py" --channels "$channels" --mended --out "$work/cases" > "$work/vectors.log" 2>&1 \
  || { cat "$work/vectors.log"; fail "the loop vector generator stopped"; }
"$python" "$root/model/make_index_vectors.py" $index_options --out "$work/cases" >> "$work/vectors.log" 2>&1 \
  || { cat "$work/vectors.log"; fail "the index vector generator stopped"; }
differ=""
for file in "$work/cases"/*.hex; do
  file_name=$(basename "$file")
  if [ ! -f "$cases/$file_name" ]; then
    differ="$differ $file_name(not committed)"
  elif ! cmp -s "$file" "$cases/$file_name"; then
    differ="$differ $file_name"
  fi
done
for file in "$cases"/*.hex; do
  [ -f "$work/cases/$(basename "$file")" ] || differ="$differ $(basename "$file")(not generated)"
done
[ -z "$differ" ] || fail "vectors in $cases differ from the generator's:$differ"
files=$(ls "$cases"/*.hex | wc -l)
echo "$name: $files vector files equal the generators'"

# build both benches from the part's sources
echo "$name: building the loop engine bench from $src"
(cd "$src" && $simulator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module loop_engine_tb \
  -Mdir "$work/loop/obj" -f tb/unit/loop_engine_tb.f -o loop_engine_tb) > "$work/loop-build.log" 2>&1 \
  || { tail -20 "$work/loop-build.log"; fail "the loop engine bench did not build"; }
echo "$name: building the index engine bench from $src"
(cd "$src" && $simulator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module index_engine_tb \
  -j 4 --Mdir "$work/index/obj" -f tb/unit/index_engine_tb.f) > "$work/index-build.log" 2>&1 \
  || { tail -20 "$work/index-build.log"; fail "the index engine bench did not build"; }

# run every loop case of the vector folder
passed=0
failed=""
names=$(ls "$cases" | sed -n 's/^loop_\(.*\)_config\.hex$/\1/p')
[ -n "$names" ] || fail "no loop case in $cases"
for case_name in $names; do
  log="$work/loop/$case_name.log"
  (cd "$src" && "$work/loop/obj/loop_engine_tb" +case="$case_name" +cases="$cases") > "$log" 2>&1
  status=$?
  figure=$(grep -m 1 -e '^fade_switch_cycles' -e 'fade switch with queued' "$log" | sed 's/^loop_engine_tb: //')
  if [ $status -eq 0 ] && grep -q "case $case_name PASSED" "$log"; then
    passed=$((passed + 1))
    echo "$name: loop case $case_name PASS, $figure"
  else
    failed="$failed loop:$case_name"
    grep -m 5 '^ERROR' "$log"
    echo "$name: loop case $case_name FAIL, ${figure:-no figure} (exit $status, log $log)"
  fi
done

# run the index bench, which reads its vectors from tests/cases below its folder
mkdir -p "$work/index/run/tests/cases"
cp "$cases/index_stimulus.hex" "$cases/index_expected.hex" "$work/index/run/tests/cases/" \
  || fail "no index vectors in $cases"
log="$work/index/index.log"
(cd "$work/index/run" && "$work/index/obj/Vindex_engine_tb" +verilator+error+limit+50) > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q '^1 passed, 0 failed' "$log"; then
  passed=$((passed + 1))
  echo "$name: index bench PASS, $(grep -m 1 'results checked' "$log" | sed 's/^index engine: //')"
else
  failed="$failed index"
  grep -m 8 'Error: index_engine_tb' "$log" | sed 's/^.*Assertion failed in [^:]*: //'
  echo "$name: index bench FAIL (exit $status, log $log)"
fi

count=$(echo $failed | wc -w)
echo "$name: $passed passed, $count failed"
[ -z "$failed" ] || fail "failed:$failed"
echo "$name: PASS"
