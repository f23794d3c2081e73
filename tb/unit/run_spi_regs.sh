#!/bin/sh
# SPI slave and register block unit test

set -e
cd "$(dirname "$0")/../.."

# take the build folder and seeds from the arguments
build=${1:-build/spi}
[ $# -gt 0 ] && shift
seeds=${*:-1}
channels=${CHANNELS:-"4 6 7"}

echo "lint: SPI slave and register block"
for top in smr_spi_slave smr_regs; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $top \
    rtl/smr_pkg.sv rtl/smr_sync.sv rtl/smr_spi_frame.sv rtl/smr_spi_bus.sv \
    rtl/smr_spi_slave.sv rtl/smr_regs.sv
done

mkdir -p "$build"
for count in $channels; do
  obj="$build/spi_regs_tb_$count"
  echo "build: $obj, $count channels"
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -GN=$count \
    --top-module spi_regs_tb -Mdir "$obj" -f tb/unit/spi_regs_tb.f \
    -Wno-fatal -Wno-LATCH -Wno-ZERODLY > "$obj.build.log" 2>&1 \
    || { tail -40 "$obj.build.log"; exit 1; }

  for seed in $seeds; do
    echo "run: $count channels, seed $seed, random initial state"
    "$obj/Vspi_regs_tb" +verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed
  done
done
echo "spi_regs_tb: all runs passed"
