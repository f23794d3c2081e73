#!/bin/bash
# Equivalence of a core netlist against the RTL
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
out=$5
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# work in the real folder, with every input one folder below
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in"
mkdir -p "$work/in"
root=$(pwd)

# take the scan outputs off both sides once the chains are stitched
remove=""
constants=""
if grep -q "sg13g2_sdfrbp" "$netlist"; then
    echo "equiv: scan flip-flops found, scan_en held at 0 and scan_out left out"
    remove="--remove-port scan_out"
    constants="constants: {scan_en: 0}"
    python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
else
    cp "$netlist" "$work/in/net.v"
fi

# write the reference from the RTL
echo "equiv: reference of $top from $file_list"
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$top" $lib_flags $remove --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list") > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; echo "equiv: reference failed"; exit 1; }

# copy the synthesis stages as hints
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    echo "equiv: no synthesis stages at $stages, proving without hints"
    hints=""
fi

# write the job; the reference holds x where the RTL reads past an array's end
lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib_list']
mode: replace
golden_x: dont_care
reset: {rst_n: 0}
reset_cycles: 4
coarse_cells: true
clock: ['clk_core', 'smp_clk', 'spi_sck', 'spi_cs_n']
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
$hints
$constants
YAML

# prove; only exit 0 passes
echo "equiv: proving $netlist against the RTL, log in $work/equiv.log"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 15 run.log
if [ $status -ne 0 ]; then
    echo "equiv: $top not proved equal (exit $status)"
    exit 1
fi
echo "equiv: $top proved equal"
