#!/bin/sh
# Host writer unit test
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/index}/host_writer
mkdir -p "$build"

# compile and run
echo "host writer: compiling"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module host_writer_tb \
  -j 4 --Mdir "$build" -f tb/unit/host_writer_tb.f > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; exit 1; }
echo "host writer: running"
"$build/Vhost_writer_tb" +verilator+error+limit+50
