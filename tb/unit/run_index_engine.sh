#!/bin/sh
# Index engine unit test
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/index}/index_engine
mkdir -p "$build"

# regenerate the vectors from the model
echo "index engine: writing vectors"
python3 model/make_index_vectors.py --out tests/cases

# compile and run
echo "index engine: compiling"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module index_engine_tb \
  -j 4 --Mdir "$build" -f tb/unit/index_engine_tb.f > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; exit 1; }
echo "index engine: running"
"$build/Vindex_engine_tb" +verilator+error+limit+50
