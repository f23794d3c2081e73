#!/bin/sh
# Loop and index unit benches of the fast grade
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
src=""
cases=""
work=""
python=${PYTHON:-python3}
simulator=${SIM_VERILATE:-}

fail() {
  echo "unit-engines-smr6f: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --src) src=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

# check the inputs
[ -n "$simulator" ] || fail "SIM_VERILATE is not set; give the two-state simulator command in it"
[ -n "$src" ] && [ -n "$cases" ] && [ -n "$work" ] || fail "give --src, --cases and --work"
src=$(cd "$src" 2>/dev/null && pwd) || fail "no source folder $src"
cases=$(cd "$cases" 2>/dev/null && pwd) || fail "no vector folder $cases"
for file in tb/unit/loop_engine_tb.f tb/unit/index_engine_tb.f; do
  [ -f "$src/$file" ] || fail "no $file in $src"
done
rm -rf "$work"
mkdir -p "$work/cases" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# regenerate the mended vectors and compare them with the committed ones
echo "unit-engines-smr6f: writing the mended vectors for six channels into $work/cases"
"$python" "$root/model/make_loop_vectors.py" --channels 6 --mended --out "$work/cases" > "$work/vectors.log" 2>&1 \
  || { cat "$work/vectors.log"; fail "the loop vector generator stopped"; }
"$python" "$root/model/make_index_vectors.py" --channels 6 --mended --out "$work/cases" >> "$work/vectors.log" 2>&1 \
  || { cat "$work/vectors.log"; fail "the index vector generator stopped"; }
differ=""
for file in "$work/cases"/*.hex; do
  name=$(basename "$file")
  if [ ! -f "$cases/$name" ]; then
    differ="$differ $name(not committed)"
  elif ! cmp -s "$file" "$cases/$name"; then
    differ="$differ $name"
  fi
done
for file in "$cases"/*.hex; do
  [ -f "$work/cases/$(basename "$file")" ] || differ="$differ $(basename "$file")(not generated)"
done
[ -z "$differ" ] || fail "vectors in $cases differ from the generator's:$differ"
files=$(ls "$cases"/*.hex | wc -l)
echo "unit-engines-smr6f: $files vector files equal the generator's"

# build both benches from the grade's copy
echo "unit-engines-smr6f: building the loop engine bench from $src"
(cd "$src" && $simulator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module loop_engine_tb \
  -Mdir "$work/loop/obj" -f tb/unit/loop_engine_tb.f -o loop_engine_tb) > "$work/loop-build.log" 2>&1 \
  || { tail -20 "$work/loop-build.log"; fail "the loop engine bench did not build"; }
echo "unit-engines-smr6f: building the index engine bench from $src"
(cd "$src" && $simulator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module index_engine_tb \
  -j 4 --Mdir "$work/index/obj" -f tb/unit/index_engine_tb.f) > "$work/index-build.log" 2>&1 \
  || { tail -20 "$work/index-build.log"; fail "the index engine bench did not build"; }

# run every loop case of the vector folder
passed=0
failed=""
names=$(ls "$cases" | sed -n 's/^loop_\(.*\)_config\.hex$/\1/p')
[ -n "$names" ] || fail "no loop case in $cases"
for name in $names; do
  log="$work/loop/$name.log"
  (cd "$src" && "$work/loop/obj/loop_engine_tb" +case="$name" +cases="$cases") > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "case $name PASSED" "$log"; then
    passed=$((passed + 1))
    figure=$(grep -m 1 -e '^fade_switch_cycles' -e 'fade switch with queued' "$log" | sed 's/^loop_engine_tb: //')
    echo "unit-engines-smr6f: loop case $name PASS, $figure"
  else
    failed="$failed loop:$name"
    grep -m 5 '^ERROR' "$log"
    echo "unit-engines-smr6f: loop case $name FAIL (exit $status, log $log)"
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
  echo "unit-engines-smr6f: index bench PASS, $(grep -m 1 'results checked' "$log" | sed 's/^index engine: //')"
else
  failed="$failed index"
  grep -m 8 'Error: index_engine_tb' "$log" | sed 's/^.*Assertion failed in [^:]*: //'
  echo "unit-engines-smr6f: index bench FAIL (exit $status, log $log)"
fi

count=$(echo $failed | wc -w)
echo "unit-engines-smr6f: $passed passed, $count failed"
[ -z "$failed" ] || fail "failed:$failed"
echo "unit-engines-smr6f: PASS"
