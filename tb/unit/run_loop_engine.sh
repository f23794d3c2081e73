#!/bin/sh
# Loop engine unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/loop}
cases="aiding skew contention fade_order alone first open"
mkdir -p "$build"

echo "run_loop_engine: writing vectors"
python3 "$root/model/make_loop_vectors.py"

echo "run_loop_engine: building the testbench"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module loop_engine_tb \
  -Mdir "$build/obj" -f tb/unit/loop_engine_tb.f -o loop_engine_tb > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

failed=""
for name in $cases; do
  echo "run_loop_engine: case $name"
  if ! "$build/obj/loop_engine_tb" +case="$name" +cases="$root/tests/cases" | tee "$build/$name.log"; then
    failed="$failed $name"
  fi
  grep -q "case $name PASSED" "$build/$name.log" || failed="$failed $name"
done

if [ -n "$failed" ]; then
  echo "run_loop_engine: FAILED:$failed"
  exit 1
fi
echo "run_loop_engine: every case passed"
