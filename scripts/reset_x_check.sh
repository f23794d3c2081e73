#!/usr/bin/env bash
# Four-state reset check of the chip
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET_X_OUT:-$root/build/resetx}
seed=1
bad=0
time_limit=300
design=design.json
src=.

say() {
  echo "reset-x-check: $*"
}

fail() {
  say "FAIL $*"
  exit 1
}

# read the options
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1 ;;
    --seed) seed=${2:?--seed needs a number}; shift ;;
    --design) design=${2:?--design needs a design description}; shift ;;
    --src) src=${2:?--src needs the folder that holds rtl and tb}; shift ;;
    *) fail "unknown option $1 (use --bad, --seed N, --design FILE, --src DIR)" ;;
  esac
  shift
done
[ -n "${SIM:-}" ] || fail "SIM is not set; give the simulator command in SIM"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cd "$root"

# list the kit's models, which must all be there
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "kit model $model is missing"
done

# find the part's sources: the design's RTL list, and the bench and cell models beside it
prefix=
[ "$src" = . ] || prefix=${src%/}/
[ -f "$design" ] || fail "no design description $design"
[ -d "${prefix}rtl" ] && [ -d "${prefix}tb/cells" ] && [ -f "${prefix}tb/reset_x_tb.sv" ] || fail "no rtl, tb/cells or tb/reset_x_tb.sv in $src"
say "RTL of $design, bench and cell models from ${prefix}tb"

# copy the RTL for the bad input and take the reset off the irq register
rtl_from=${prefix}rtl
rtl_to=$root/$rtl_from
work=$out
if [ $bad -eq 1 ]; then
  work=$out/bad
  rtl_to=$work/rtl
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$rtl_from" "$work/rtl"
  sed -i "/^ *irq *<= 1'b0;$/d" "$work/rtl/smr_regs.sv"
  removed=$(diff "$rtl_from/smr_regs.sv" "$work/rtl/smr_regs.sv" | grep -c '^<')
  [ "$removed" -eq 1 ] || fail "the bad copy lost $removed lines of smr_regs.sv, not 1"
  say "bad input: reset of irq removed in $work/rtl/smr_regs.sv"
fi
mkdir -p "$work"

# write the file list: RTL, kit models, own cell models, testbench
list=$work/reset_x.f
rtl_files=$(python3 scripts/design_files.py "$design") || fail "$design could not be read"
{
  echo "+define+FUNCTIONAL"
  for file in $rtl_files; do
    [ -f "$file" ] || fail "RTL file $file is missing"
    case $file in
      "$rtl_from"/*) echo "$rtl_to/${file#"$rtl_from"/}" ;;
      *) fail "RTL file $file is not in $rtl_from" ;;
    esac
  done
  printf '%s\n' "${kit_models[@]}"
  for file in "${prefix}"tb/cells/*.sv; do
    echo "$root/$file"
  done
  echo "$root/${prefix}tb/reset_x_tb.sv"
} > "$list" || exit 1
say "$(grep -c . "$list") entries in $list"

# simulate from an unknown state
log=$work/reset_x.log
say "simulating smr_reset_x_tb, seed $seed, log in $log"
status=0
timeout "$time_limit" $SIM -f "$list" --top smr_reset_x_tb --seed "$seed" > "$log" 2>&1 || status=$?
grep '^reset-x: ' "$log" | grep -v ': FAIL' || true
grep -m 10 'FAIL' "$log" || true
[ $status -eq 124 ] && say "the simulation ran past $time_limit s"
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
verdict=$(grep '^RESET-X ' "$log" | tail -n 1)
say "simulator exit $status, verdict: ${verdict:-none}"

# judge the good design
if [ $bad -eq 0 ]; then
  if [ $status -eq 0 ] && [ "$last" = "RESET-X PASS" ]; then
    say "PASS no control output unknown after reset, ID read without X"
    exit 0
  fi
  tail -n 20 "$log"
  fail "control outputs after reset (see $log)"
fi

# judge the bad input, which must fail on irq
if [ $status -ne 0 ] && [ $status -ne 124 ] && [[ $verdict == "RESET-X FAIL"*" irq"* ]]; then
  say "the bad input failed as it should: $verdict"
  exit 0
fi
tail -n 20 "$log"
fail "the bad input was not caught on irq (exit $status)"
