#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL
set -euo pipefail

level=$1
design_tcl=$2
netlist=$3
out=$4

top=$(sed -n 's/^set top //p' "$design_tcl")
rtl=$(sed -n 's/^set rtl_files {\(.*\)}$/\1/p' "$design_tcl")
stages=build/$level/synth/stages
[ -n "${SYNTH_STAGES:-}" ] && stages=$SYNTH_STAGES

# Work in the real folder, with every input one folder below it
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in RVT LVT SLVT; do
    for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$group")
    done
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do
    libs+=("$lib_dir/$macro.lib")
done
i=0
lib_list=""
for lib in "${libs[@]}"; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gzip -dc "$lib" > "$work/in/$name" ;;
        *) cp "$lib" "$work/in/$name" ;;
    esac
    lib_list="$lib_list${lib_list:+, }'in/$name'"
    i=$((i + 1))
done
cp -r "$stages" "$work/in/stages"

# Reference from the RTL, without the scan outputs
echo "equiv: reference of $top"
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# Netlist copy without the scan outputs
echo "equiv: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
ports = [p.strip() for p in head.split("(", 1)[1].split(",")]
ports = [p for p in ports if p != "scan_out"]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY

# Job
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
reset: {rst_core_n: 0}
reset_cycles: 6
golden_x: dont_care
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 6
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status)"
    exit 1
fi
echo "equiv: PASS"
