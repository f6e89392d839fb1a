#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift.sh LEVEL [NETLIST]}
sim=${SIM:-tools/sim.sh}
time_limit=${SCAN_SHIFT_TIMEOUT:-1200}
work=${CHECKS_BUILD:-build/checks}/$level/scan
mkdir -p "$work"

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL: $level"
  exit 1
}

# Latest netlist of a level, final before placed
# LEVEL_BUILD names another build folder of the level itself, such as an
# ECO's.
level_netlist() {
  local name=$1
  local folder=build/$name
  [[ $name == "$level" && -n ${LEVEL_BUILD:-} ]] && folder=$LEVEL_BUILD
  for stage in final place; do
    if [[ -f $folder/$stage/$name.v ]]; then
      echo "$folder/$stage/$name.v"
      return
    fi
  done
}

netlist=${2:-$(level_netlist "$level")}
[[ -n $netlist && -f $netlist ]] || fail "no placed or final netlist of $level"
report=${SCAN_CHAIN_REPORT:-build/$level/global_place/scan_chains.rpt}
[[ -f $report ]] || fail "no chain report $report"
echo "scan_shift: $level from $netlist"

# Chains from the netlist's ports
chains=$(grep -oE '^\s*input\s+\[([0-9]+):0\]\s+scan_in;' "$netlist" | grep -oE '[0-9]+' | head -1)
[[ -n $chains ]] || fail "no scan_in bus in $netlist"
chains=$((chains + 1))
own_chains=$(grep -c . "$report")

# Hardened levels inside this one, with their own chain reports after the level's own chains
macro_args=()
expect_args=("0=$report")
first=$own_chains
for macro in borax_shard; do
  [[ $macro == "$level" ]] && continue
  instances=$(grep -cE "^\s*$macro\s+\S+\s*\(" "$netlist")
  [[ $instances -eq 0 ]] && continue
  macro_netlist=$(level_netlist "$macro")
  [[ -n $macro_netlist ]] || fail "no netlist of $macro, which $level contains"
  [[ -f build/$macro/global_place/scan_chains.rpt ]] || fail "no chain report of $macro"
  macro_chains=$(grep -c . "build/$macro/global_place/scan_chains.rpt")
  echo "scan_shift: $instances instances of $macro from $macro_netlist, $macro_chains chains each"
  macro_args+=(--macro "$macro_netlist")
  for ((copy = 0; copy < instances; copy++)); do
    expect_args+=("$first=build/$macro/global_place/scan_chains.rpt")
    first=$((first + macro_chains))
  done
done
[[ $first -eq $chains ]] || fail "the reports give $first chains, the netlist $chains"

# Trace the chains and compare their lengths with the reports
trace_args=(--top "$level" --netlist "$netlist" --chains "$chains" --order "$work/order.txt" --table "$work/chains.txt")
for entry in "${expect_args[@]}"; do
  trace_args+=(--expect "$entry")
done
python3 scripts/gate_netlist.py chains "${trace_args[@]}" "${macro_args[@]}" > "$work/trace.log" 2>&1
trace_status=$?
grep -vE ', ok$' "$work/trace.log"
[[ -s $work/chains.txt ]] || fail "chain trace failed"

# Shift period from the shift mode's constraints
period=$(grep -oE 'create_clock .*-period +[0-9.]+' "constraints/${level}_shift.sdc" | grep -oE '[0-9.]+$' | head -1)
[[ -n $period ]] || fail "no shift period in constraints/${level}_shift.sdc"

# Cell models
models=${CHECKS_BUILD:-build/checks}/cells/asap7_cells.v
if [[ ! -s $models || scripts/gate_netlist.py -nt $models ]]; then
  mkdir -p "$(dirname "$models")"
  python3 scripts/gate_netlist.py models "$models" || fail "no cell models"
fi

# Simulate
{
  echo "$models"
  ls sim/macros/*.sv
  for entry in "${macro_args[@]}"; do
    [[ $entry == --macro ]] || echo "$entry"
  done
  echo "$netlist"
  echo tb/scan_shift_tb.sv
} > "$work/files.f"
defines=(+define+SCAN_TOP="$level" +define+SCAN_CHAINS="$chains")
grep -qE '^\s*input\s+clk_fabric;' "$netlist" && defines+=(+define+SCAN_FABRIC)
echo "scan_shift: simulating $chains chains at a shift period of $period ps"
start=$SECONDS
timeout "$time_limit" "$sim" gates scan_shift_tb "$work/files.f" "${defines[@]}" \
  +chains="$work/chains.txt" +period_ps="${period%.*}" ${SCAN_SHIFT_PLUSARGS:-} > "$work/sim.log" 2>&1
sim_status=$?
grep -E '^scan_shift:' "$work/sim.log" | grep -vE 'chain +[0-9]+, .* 0 of [0-9]+ bits wrong' | head -40
[[ $sim_status -eq 124 ]] && fail "simulation timed out after $time_limit s"
echo "scan_shift: simulation took $((SECONDS - start)) s"

# Verdict
if [[ $trace_status -ne 0 ]]; then
  fail "chain trace disagrees with the flow's report"
fi
if [[ $sim_status -ne 0 ]] || [[ $(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/sim.log" | tail -1) != "SCAN SHIFT PASS" ]]; then
  tail -n 5 "$work/sim.log"
  fail "simulation failed (exit $sim_status), see $work/sim.log"
fi
echo "scan_shift: $chains chains of $level shifted $(grep -oE 'longest [0-9]+ flops' "$work/sim.log")"
echo "SCAN SHIFT PASS: $level"
