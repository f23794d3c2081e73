#!/usr/bin/env bash
# Infrastructure unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${INFRA_OUT:-$root/build/infra}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$root"

# compile once with the kit's functional SRAM models
echo "run_infra: building in $out"
sources=$(cat tb/unit/infra_tb.f)
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL -j 4 --top-module infra_tb \
  --Mdir "$out/obj" -o infra_tb \
  $sources \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "run_infra: build failed"; exit 1; }

passed=0
failed=0

# run the bench, then each bad input that one check must catch
run() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  local status=0
  echo "run_infra: $name"
  "$out/obj/infra_tb" +verilator+seed+7 "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "infra_tb: [0-9]* passed, 0 failed" "$out/$name.log"; then
      grep "^\[mbist\] run took\|infra_tb:" "$out/$name.log"
      passed=$((passed + 1))
    else
      grep "FAIL\|Error\|fatal" "$out/$name.log" | head -20
      echo "run_infra: $name failed"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
      echo "run_infra: $name caught: $(grep -m1 "$pattern" "$out/$name.log")"
      passed=$((passed + 1))
    else
      echo "run_infra: $name was not caught (exit $status)"
      failed=$((failed + 1))
    fi
  fi
}

run bench pass ""
run bad_bist_edge fail "bist_switch_idle_check" +bad_edge
run skipped_sample fail "FAIL.*fifo order" +skip_sample
run stuck_dout fail "FAIL.*sram read u_loop_state" +stuck_dout

echo "run_infra: $passed passed, $failed failed"
[ $failed -eq 0 ]
