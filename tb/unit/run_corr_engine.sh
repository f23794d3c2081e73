#!/bin/sh
# Correlator engine unit test
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/corr}
cases=${*:-"l1 l2 l5 window"}
status=0

for name in $cases; do
  vectors=tests/cases/corr_$name.hex

  # read BAND and NUM_CHANNELS from the configuration line
  config=$(grep -v '^//' "$vectors" | head -n 1)
  band=$((0x$(echo "$config" | cut -c 43-44)))
  channels=$((0x$(echo "$config" | cut -c 45-46)))
  folder=$build/corr_engine_b${band}_n${channels}

  # build once for each BAND and channel count
  if [ ! -x "$folder/corr_engine_tb" ]; then
    echo "building BAND $band with $channels channels"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module corr_engine_tb -GBAND="$band" -GNUM_CHANNELS="$channels" \
      -f tb/unit/corr_engine.f --Mdir "$folder" -o corr_engine_tb > "$folder.log" 2>&1 \
      || { echo "build failed, see $folder.log"; exit 1; }
  fi

  echo "running corr_$name"
  if "$folder/corr_engine_tb" +vectors="$vectors"; then
    echo "corr_$name passed"
  else
    echo "corr_$name FAILED"
    status=1
  fi
done

exit $status
