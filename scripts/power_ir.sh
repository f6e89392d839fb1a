#!/usr/bin/env bash
# Heavy-run power and static IR drop
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/power_ir.sh LEVEL}
sim=${SIM:-tools/sim.sh}
build=${POWER_IR_OUT:-build/$level/power_ir}
limits=${POWER_IR_LIMITS:-signoff/$level.limits.toml}
config=signoff/$level.toml
design=designs/$level.json
time_limit=${POWER_IR_TIMEOUT:-1800}
threads=${POWER_IR_THREADS:-4}
report=$build/report.txt

fail() {
  echo "power_ir: $*"
  echo "POWER IR FAIL: $level: $*" | tee -a "$report"
  exit 1
}

# Start afresh, keeping a dump that is given for reuse
if [[ -n ${POWER_IR_VCD:-} && $(realpath -m "$(dirname "$POWER_IR_VCD")") == $(realpath -m "$build") ]]; then
  echo "POWER IR FAIL: $level: keep a dump for reuse outside $build, which every run empties"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"

# Supply of the typical corner, in volts
supply=0.7

# Activity window and the load it must carry, by level
# Both windows lie in the steady traffic of the heavy test, after reset,
# the shard's table sweep and, at the top, the table programming and the
# warm-up. In 200-edge steps the shard accepted 0.74 to 0.88 lookups an
# edge from edge 400 to 7,800, and the top 2.6 to 3.0 from edge 6,500 to
# 9,100.
case $level in
  borax_shard)
    window_from=1000
    min_rate=0.7
    valid=bench.lkup_req_valid
    ready=bench.lkup_req_ready ;;
  borax_cluster)
    window_from=6600
    min_rate=2.5
    valid=bench.req_valid
    ready=bench.req_ready ;;
  *)
    fail "no activity window for $level" ;;
esac
window_edges=${POWER_IR_EDGES:-2000}
min_annotated=0.9
scope=power_bench/bench/dut

# Router command and hook folder, from the tool layer where make gave none
if [[ -z ${PNR:-} || -z ${FLOW_HOOKS:-} ]]; then
  settings=$(printf 'include tools/tools.mk\nshow:\n\t@echo "$(PNR)"\n\t@echo "$(PNR_HOOKS)"\n' \
    | make -s --no-print-directory -f - show LEVEL="$level" THREADS="$threads") || fail "no router command from tools/tools.mk"
  PNR=${PNR:-$(sed -n 1p <<< "$settings")}
  FLOW_HOOKS=${FLOW_HOOKS:-$(sed -n 2p <<< "$settings")}
fi
[[ -n $PNR && -n $FLOW_HOOKS ]] || fail "no router command or hook folder"
unset FLOW_LEVEL FLOW_BUILD

# Inputs
netlist=build/$level/final/$level.v
odb=build/$level/final/$level.odb
spef=build/$level/final/$level.spef
bumps=${POWER_IR_BUMPS:-build/$level/floorplan/bumps.toml}
[[ -f build/$level/final/done ]] || fail "the flow of $level has not finished: no build/$level/final/done"
for file in $netlist $odb $spef $config $limits $design; do
  [[ -f $file ]] || fail "missing file $file"
done

# Settings of sign-off and the design
# The workload, mode and SRAM remainders come from sign-off's files, the
# bench and its clock from the design description.
settings=$(python3 - "$config" "$limits" "$design" 2> "$build/settings.err" <<'EOF'
import json
import os
import re
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    config = tomllib.load(stream)
with open(sys.argv[2], "rb") as stream:
    limits = tomllib.load(stream)
design = json.load(open(sys.argv[3]))
power = config.get("power", {})
if "workload" not in power:
    sys.exit("the configuration names no power workload")
if "from_ns" in power or "to_ns" in power or "corner" in power:
    sys.exit("the configuration's power window or corner is not applied here")
modes = config.get("mode", [])
mode = next((entry for entry in modes if entry["name"] == power.get("mode", modes[0]["name"] if modes else "")), None)
if mode is None:
    sys.exit("no power mode in the configuration")
percent = limits.get("limits", {}).get("ir_drop_pct")
if percent is None:
    sys.exit("the limits give no ir_drop_pct")
bench = design["bench"]
workload = ["+" + word.lstrip("+") for word in re.split(r"[,\s]+", power["workload"].strip())]
if not any(entry.split() == workload for entry in bench["plusargs"]):
    sys.exit(f"the workload {power['workload']} is none of the bench's runs")
print("workload", " ".join(workload))
print("mode", mode["name"], " ".join(mode["sdc"]))
print("limit", percent)
for master, added in limits.get("power", {}).get("macro_mw", {}).items():
    print("macro", master, added)
print("bench", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for path in bench["files"]:
    print("bench_file", path)
for path in design.get("inc", []) + bench.get("inc", []):
    print("include", path)
for define in design.get("defines", []) + bench.get("defines", []):
    print("define", define)
for path in design["files"]:
    if re.search(r"^\s*package\s+\w+", open(path).read(), re.M):
        print("package", path)
for macro in design.get("macros", []):
    if os.path.isfile(f"designs/{macro}.json"):
        print("partition", macro)
EOF
) || fail "sign-off settings of $level not read: $(tail -n 1 "$build/settings.err")"

plusargs=() sdc=() macro_mw=() bench_files=() sim_options=() packages=() partitions=()
while read -r kind first rest; do
  case $kind in
    workload) read -r -a plusargs <<< "$first $rest" ;;
    mode) mode=$first; read -r -a sdc <<< "$rest" ;;
    limit) limit_pct=$first ;;
    macro) macro_mw+=("$first" "$rest") ;;
    bench) bench_top=$first ;;
    period) period_ns=$first ;;
    bench_file) bench_files+=("$first") ;;
    include) sim_options+=("+incdir+$first") ;;
    define) sim_options+=("+define+$first") ;;
    package) packages+=("$first") ;;
    partition) partitions+=("$first") ;;
    *) fail "unparsed settings line: $kind $first $rest" ;;
  esac
done <<< "$settings"
for file in "${sdc[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done

# Power of each partition from its own run of this check
# The partition's figures must come from the netlist that the top includes.
partition_mw=()
partition_netlists=()
for partition in "${partitions[@]}"; do
  partition_netlist=build/$partition/final/$partition.v
  partition_run=build/$partition/power_ir
  [[ -f $partition_netlist ]] || fail "missing file $partition_netlist"
  for file in $partition_run/figures.txt $partition_run/inputs.txt; do
    [[ -f $file ]] || fail "no power of $partition: missing file $file, run scripts/power_ir.sh $partition first"
  done
  grep -qx done "$partition_run/figures.txt" || fail "the power run of $partition did not finish"
  recorded=$(awk '$1 == "netlist" {print $2}' "$partition_run/inputs.txt")
  [[ $recorded == "$(sha256sum < "$partition_netlist" | cut -d' ' -f1)" ]] \
    || fail "the power run of $partition was made on another netlist than $partition_netlist"
  each=$(awk '$1 == "power" && $2 == "total_mw" {print $3}' "$partition_run/figures.txt")
  [[ $each =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no total power in $partition_run/figures.txt"
  partition_mw+=("$partition" "$each")
  partition_netlists+=("$partition_netlist")
  echo "power_ir: $partition draws $each mW, from $partition_run"
done

# Record the inputs, for the level above
{
  echo "netlist $(sha256sum < "$netlist" | cut -d' ' -f1)"
  echo "odb $(sha256sum < "$odb" | cut -d' ' -f1)"
  echo "spef $(sha256sum < "$spef" | cut -d' ' -f1)"
} > "$build/inputs.txt"

# Sources: the bumps of a level that has them, else its supply pins
if [[ -f $bumps ]]; then
  sources=files
  python3 - "$bumps" "$build" "$supply" 2> "$build/bumps.err" <<'EOF' \
    || fail "bump sources of $level not read: $(tail -n 1 "$build/bumps.err")"
import sys
import tomllib

path, folder, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(path, "rb") as stream:
    sources = tomllib.load(stream).get("power", {}).get("sources", {})
for net, volts in (("VDD", supply), ("VSS", 0.0)):
    points = sources.get(net)
    if not points:
        sys.exit(f"no {net} sources in {path}")
    with open(f"{folder}/{net}.vsrc", "w") as out:
        for point in points:
            if len(point) != 3 or point[0] != "M9" or not all(isinstance(value, (int, float)) for value in point[1:]):
                sys.exit(f"unparsed {net} source in {path}: {point}")
            # Each point stands for 2 um of strap under its pad, the spacing of the points
            out.write(f"{point[1]:.3f}, {point[2]:.3f}, 2.0, {volts:.3f}\n")
    print(f"power_ir: {len(points)} {net} sources on M9 from {path}")
EOF
  source_text="bump points of $bumps on M9, 2 um each"
else
  sources=pins
  source_text="the level's supply pins, 1 um sources along each"
fi

# Activity of the workload on the final netlist, or a dump given in POWER_IR_VCD
if [[ -n ${POWER_IR_VCD:-} ]]; then
  vcd=$POWER_IR_VCD
  [[ -f $vcd ]] || fail "missing file $vcd"
  window_text="taken from $vcd, not simulated in this run"
  sim_text="none"
else
  models=${CHECKS_BUILD:-build/checks}/cells/asap7_cells.v
  if [[ ! -s $models || scripts/gate_netlist.py -nt $models ]]; then
    mkdir -p "$(dirname "$models")"
    python3 scripts/gate_netlist.py models "$models" || fail "no cell models"
  fi
  {
    echo "$models"
    ls sim/macros/*.sv
    printf '%s\n' "${packages[@]}" "${partition_netlists[@]}"
    echo "$netlist"
    printf '%s\n' "${bench_files[@]}"
    echo scripts/power_bench.sv
  } > "$build/files.f"
  echo "power_ir: simulating ${plusargs[*]} on $netlist, core edges $window_from to $((window_from + window_edges)) dumped"
  start=$SECONDS
  /usr/bin/time -f '%M' -o "$build/sim.memory" timeout "$time_limit" "$sim" gates power_bench "$build/files.f" \
    "${sim_options[@]}" +define+POWER_BENCH="$bench_top" +define+POWER_VALID="$valid" +define+POWER_READY="$ready" \
    "${plusargs[@]}" +period_ns="$period_ns" +power_vcd="$build/dump.vcd" +power_from="$window_from" \
    +power_edges="$window_edges" > "$build/sim.log" 2>&1
  sim_status=$?
  sim_seconds=$((SECONDS - start))
  [[ $sim_status -eq 124 ]] && fail "simulation timed out after $time_limit s"
  if [[ $sim_status -ne 0 ]] || grep -q 'BENCH FAIL' "$build/sim.log" \
    || [[ $(grep -E '^BENCH (PASS|FAIL)' "$build/sim.log" | tail -1) != "BENCH PASS" ]]; then
    tail -n 5 "$build/sim.log"
    fail "simulation failed (exit $sim_status), see $build/sim.log"
  fi
  sim_memory=$(( $(tail -n 1 "$build/sim.memory") / 1024 ))
  sim_text="$sim_seconds s, $sim_memory MB"
  echo "power_ir: simulation passed in $sim_seconds s"

  # Check the window against the run
  line=$(grep -E '^power_bench: window' "$build/sim.log")
  [[ $line =~ window\ ([0-9]+)\ ps\ to\ ([0-9]+)\ ps,\ core\ edges\ ([0-9]+)\ to\ ([0-9]+),\ ([0-9]+)\ lookups ]] \
    || fail "no activity window in $build/sim.log"
  from_ps=${BASH_REMATCH[1]} to_ps=${BASH_REMATCH[2]}
  first_edge=${BASH_REMATCH[3]} last_edge=${BASH_REMATCH[4]} lookups=${BASH_REMATCH[5]}
  done_edge=$(grep -oE 'done at (core )?edge [0-9]+' "$build/sim.log" | grep -oE '[0-9]+$')
  [[ -n $done_edge ]] || fail "the bench printed no last edge"
  [[ $last_edge -lt $done_edge ]] || fail "the window ends at edge $last_edge, after the run's end at edge $done_edge"
  rate=$(awk -v lookups="$lookups" -v edges="$((last_edge - first_edge))" 'BEGIN {printf "%.2f", lookups / edges}')
  awk -v rate="$rate" -v floor="$min_rate" 'BEGIN {exit !(rate >= floor)}' \
    || fail "the window carries $rate lookups an edge, under the heavy load's $min_rate: move it"
  window_text="$from_ps ps to $to_ps ps, core edges $first_edge to $last_edge of $done_edge, $lookups lookups accepted ($rate an edge)"
  echo "power_ir: window $window_text"

  # Cut the dump where it was switched off
  vcd=$build/activity.vcd
  sed '/^\$dumpoff/,$d' "$build/dump.vcd" > "$vcd" && rm "$build/dump.vcd"
  [[ $(tail -n 1 "$vcd") == "#$to_ps" ]] || fail "the dump does not end at the window's end, $to_ps ps"
fi

# Power and IR drop in one session
echo "power_ir: power and IR drop of $level, $mode mode, typical corner"
start=$SECONDS
POWER_LEVEL=$level POWER_ODB=$odb POWER_SPEF=$spef POWER_SDC="${sdc[*]}" POWER_VCD=$vcd POWER_SCOPE=$scope \
  POWER_OUT=$build POWER_SUPPLY=$supply POWER_SOURCES=$sources POWER_MIN_ANNOTATED=$min_annotated \
  POWER_MACRO_MW="${macro_mw[*]}" POWER_PARTITION_MW="${partition_mw[*]}" FLOW_HOOKS=$FLOW_HOOKS \
  $PNR scripts/power_ir.tcl > "$build/session.log" 2>&1
status=$?
session_seconds=$((SECONDS - start))
if [[ $status -ne 0 ]] || grep -qE '^(\[ERROR|Error)' "$build/session.log"; then
  reason=$(grep -m 1 '^power_ir: FAIL' "$build/session.log" | sed 's/^power_ir: FAIL //')
  [[ -n $reason ]] || reason=$(grep -m 1 -E '^(\[ERROR|Error)' "$build/session.log")
  [[ -n $reason ]] || reason="stopped with status $status: $(tail -n 1 "$build/session.log")"
  fail "session: $reason"
fi

# Read the session's figures, every line of them
number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}
declare -A group=() drop=()
extras=() notes=() done_seen=0 total_mw= annotation= session=
while read -r kind rest; do
  read -r -a words <<< "$rest"
  case $kind in
    annotation)
      [[ ${words[0]}/${words[2]} == dump/pins && ${#words[@]} -eq 4 ]] && number "${words[1]}" && number "${words[3]}" \
        || fail "unparsed figure: $kind $rest"
      annotation="${words[1]} ${words[3]}" ;;
    group)
      [[ ${words[1]}/${words[3]}/${words[5]}/${words[7]} == internal_mw/switching_mw/leakage_mw/total_mw && ${#words[@]} -eq 9 ]] \
        && number "${words[2]}" && number "${words[4]}" && number "${words[6]}" && number "${words[8]}" \
        || fail "unparsed figure: $kind $rest"
      group[${words[0]}]="${words[2]} ${words[4]} ${words[6]} ${words[8]}" ;;
    macro)
      [[ ${words[1]}/${words[3]}/${words[5]} == count/liberty_mw/added_mw && ${#words[@]} -eq 7 ]] \
        && number "${words[2]}" && number "${words[4]}" && number "${words[6]}" || fail "unparsed figure: $kind $rest"
      extras+=("$(printf '%-38s %9s %9s %9s %9.3f' "SRAM remainder, ${words[2]} x ${words[0]}" "" "" "" "${words[6]}")") ;;
    partition)
      [[ ${words[1]}/${words[3]}/${words[5]} == count/each_mw/driven_mw && ${#words[@]} -eq 7 ]] \
        && number "${words[2]}" && number "${words[4]}" && number "${words[6]}" || fail "unparsed figure: $kind $rest"
      extras+=("$(printf '%-38s %9s %9s %9s %9.3f' "Partitions, ${words[2]} x ${words[0]}" "" "" "" \
        "$(awk -v count="${words[2]}" -v each="${words[4]}" 'BEGIN {print count * each}')")")
      notes+=("The Macro group holds ${words[6]} mW of switching on the nets that the partitions drive.") ;;
    power)
      [[ ${words[0]} == total_mw && ${#words[@]} -eq 2 ]] && number "${words[1]}" || fail "unparsed figure: $kind $rest"
      total_mw=${words[1]} ;;
    ir)
      [[ ${words[1]}/${words[3]}/${words[5]}/${words[7]}/${words[9]}/${words[11]}/${words[13]} == \
         worst_mv/grid_worst_mv/x/y/pins/sources/instance && ${#words[@]} -eq 15 ]] \
        && number "${words[2]}" && number "${words[4]}" && number "${words[6]}" && number "${words[8]}" \
        || fail "unparsed figure: $kind $rest"
      drop[${words[0]}]="${words[2]} ${words[4]} ${words[6]} ${words[8]} ${words[10]} ${words[12]} ${words[14]}" ;;
    session)
      [[ ${words[0]}/${words[2]} == seconds/memory_mb && ${#words[@]} -eq 4 ]] && number "${words[1]}" && number "${words[3]}" \
        || fail "unparsed figure: $kind $rest"
      session="${words[1]} ${words[3]}" ;;
    done)
      [[ -z $rest ]] && done_seen=1 || fail "unparsed figure: $kind $rest" ;;
    *)
      fail "unparsed figure: $kind $rest" ;;
  esac
done < <(cat "$build/figures.txt" 2>/dev/null)
[[ $done_seen -eq 1 && -n $total_mw && -n $annotation && -n $session && -n ${drop[VDD]:-} && -n ${drop[VSS]:-} ]] \
  || fail "figures incomplete in $build/figures.txt"
for name in Sequential Combinational Clock Macro Pad Total; do
  [[ -n ${group[$name]:-} ]] || fail "no $name power in $build/figures.txt"
done

# Judge each net on the worse of its worst pin and the grid's worst node
failures=()
rows=()
declare -A percents=()
source_points=
for net in VDD VSS; do
  read -r pin_mv grid_mv x y pins points instance <<< "${drop[$net]}"
  read -r worst_mv percent verdict <<< "$(awk -v pin="$pin_mv" -v grid="$grid_mv" -v supply="$supply" -v limit="$limit_pct" \
    'BEGIN {worst = pin > grid ? pin : grid; percent = worst / (10 * supply); printf "%.2f %.3f %s", worst, percent, (percent > limit ? "FAIL" : "PASS")}')"
  percents[$net]=$percent
  source_points+="$points $net, "
  place=$(printf '(%.1f, %.1f)' "$x" "$y")
  rows+=("$(printf '%-4s %8s %7s %8s  %-16s %-36s %s' "$net" "$worst_mv" "$percent" "$limit_pct" "$place" "$instance" "$verdict")")
  [[ $verdict == PASS ]] || failures+=("$net drops $worst_mv mV, $percent% of $supply V, against $limit_pct%")
  echo "power_ir: $net worst $worst_mv mV ($percent%) at ($x, $y) um, limit $limit_pct%: $verdict"
done

# Write the report
read -r annotated pin_count <<< "$annotation"
read -r seconds memory <<< "$session"
{
  echo "Power and static IR drop of $level at the heavy run"
  echo
  echo "Activity: ${plusargs[*]} on $netlist${partition_netlists[*]:+ with ${partition_netlists[*]}},"
  echo "cell models of the kit, window $window_text."
  echo "Pins with activity from the dump: $annotated of $pin_count (at least $(awk -v share="$min_annotated" 'BEGIN {print 100 * share}')% needed)."
  echo "Corner: typical (TT Liberty, ${supply} V), routed SPEF, $mode mode constraints (${sdc[*]})."
  echo "Sources: $source_text (${source_points%, } points)."
  echo
  echo "Power (mW)"
  printf '%-38s %9s %9s %9s %9s\n' group internal switching leakage total
  for name in Sequential Combinational Clock Macro Pad; do
    read -r internal switching leakage total <<< "${group[$name]}"
    printf '%-38s %9.3f %9.3f %9.3f %9.3f\n' "$name" "$internal" "$switching" "$leakage" "$total"
  done
  printf '%s\n' "${extras[@]}"
  printf '%-38s %9s %9s %9s %9.3f\n' Total "" "" "" "$total_mw"
  [[ ${#notes[@]} -eq 0 ]] || printf '%s\n' "${notes[@]}"
  echo
  echo "Static IR drop, limit from $limits"
  printf '%-4s %8s %7s %8s  %-16s %-36s %s\n' net "drop mV" "drop %" "limit %" "place (um)" "worst pin" verdict
  printf '%s\n' "${rows[@]}"
  echo "The drop is the worse of the worst cell pin and the grid's worst node."
  echo "Pin voltages: $build/ir/VDD.voltage.csv and VSS.voltage.csv (make ir-maps takes IR_RUN=$build)."
  echo
  echo "Run times: simulation $sim_text; power and IR session $session_seconds s, $memory MB."
  echo
  if [[ ${#failures[@]} -ne 0 ]]; then
    printf 'FAIL %s\n' "${failures[@]}"
  fi
} > "$report"
echo "power_ir: report in $report"

if [[ ${#failures[@]} -ne 0 ]]; then
  verdict="POWER IR FAIL: $level: ${#failures[@]} of 2 nets over $limit_pct%, see $report"
else
  verdict="POWER IR PASS: $level draws $total_mw mW and drops ${percents[VDD]}% on VDD and ${percents[VSS]}% on VSS, within $limit_pct%"
fi
echo "$verdict" >> "$report"
echo "$verdict"
[[ $verdict == "POWER IR PASS"* ]]
