#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/four_state.sh LEVEL [rtl|netlist|both] [DESIGN_JSON|NETLIST]}
what=${2:-both}
source_override=${3:-}
sim=${SIM:-tools/sim.sh}
time_limit=${FOUR_STATE_TIMEOUT:-900}
work=${CHECKS_BUILD:-build/checks}/$level/four_state
mkdir -p "$work"

# Cycles of reset, the first cycle after release from which control outputs
# must be known, and the cycles run after release. Cycle 0 is the first
# falling edge of the domain's clock after its reset is released.
reset_cycles=8
known_after=${FOUR_STATE_KNOWN_AFTER:-0}
run_cycles=600

failures=0
fail() {
  echo "four_state: $*"
  echo "FOUR STATE FAIL: $level"
  exit 1
}

design=${DESIGN_JSON:-designs/$level.json}
[[ $what == rtl && -n $source_override ]] && design=$source_override
[[ -f $design ]] || fail "no design file $design"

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

# Write a testbench from the top's port list, of the RTL or of a netlist
testbench() {
python3 - "$design" "$@" "$reset_cycles" "$known_after" "$run_cycles" "${netlist_ports:-}" <<'PYTHON'
import json, re, sys

design_file, output, reset_cycles, known_after, run_cycles, netlist = (sys.argv[1:] + [""])[:6]
design = json.load(open(design_file))
top = design["top"]
clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
resets = [design["reset"]] + design.get("more_resets", [])
source = next(path for path in design["files"] if re.search(rf"\bmodule\s+{top}\b", open(path).read()))
text = open(source).read()
header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S).group(0)
ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)

# A netlist's own port list, which can be older than the RTL's
if netlist:
    body = open(netlist).read()
    body = body[re.search(rf"^\s*module\s+{top}\b", body, re.M).start():]
    body = body[:body.index("endmodule")]
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
if not ports:
    sys.exit(f"no ports found in {source}")

control = re.compile(r"(valid|ready|hreadyout|hresp)$")
core_clock = design["clocks"][0]["port"]

# Clock domain of each output: the fabric clock for the bus, the core clock otherwise
def domain(name):
    if name.startswith("ahb_") and "clk_fabric" in clocks:
        return "clk_fabric"
    return core_clock

# Probes inside the level: the ports of each hardened instance below it
probes = []
for instance in re.findall(r"^\s*borax_shard\s+(u_\w+)\s*\(", text, re.M):
    for name in ("lkup_req_valid", "lkup_req_ready", "lkup_rsp_valid", "lkup_rsp_ready",
                 "newflow_valid", "newflow_ready", "install_valid", "install_ready"):
        probes.append((f"{instance}.{name}", f"dut.{instance}.{name}", "1", core_clock))

lines = ["// Four-state reset testbench", "", "`timescale 1ns/1ps", "", "module four_state_tb;", "  import borax_pkg::*;", ""]
for direction, width, name in ports:
    lines.append(f"  logic {width + ' ' if width else ''}{name};")
lines.append("")
lines.append(f"  {top} dut (.*);")
lines.append("")

# Clocks and resets
for clock, period in clocks.items():
    lines.append(f"  initial {clock} = 1'b0;")
    lines.append(f"  always #({period / 2:.4f}) {clock} = ~{clock};")
lines.append("")
lines.append("  bit ready_level;")
lines.append("")
lines.append("  initial begin")
lines.append("    if (!$value$plusargs(\"ready=%d\", ready_level)) ready_level = 1'b1;")
for direction, width, name in ports:
    if direction != "input" or name in clocks:
        continue
    if any(name == reset["port"] for reset in resets):
        value = "1'b0" if resets[[r["port"] for r in resets].index(name)]["active"] == "low" else "1'b1"
    elif name == "ahb_hready":
        value = "1'b1"
    elif name.endswith("_ready"):
        value = "ready_level ? '1 : '0"
    else:
        value = "'0"
    lines.append(f"    {name} = {value};")
lines.append("  end")
lines.append("")
release = {}
for reset in resets:
    clock = core_clock if reset["port"] == design["reset"]["port"] else "clk_fabric"
    release[clock] = reset["port"]
    active = "1'b0" if reset["active"] == "low" else "1'b1"
    lines += [f"  initial begin",
              f"    repeat ({reset_cycles}) @(posedge {clock});",
              f"    #0.1 {reset['port']} = ~{active};",
              f"  end", ""]

# Checks, on the falling edge of each output's clock
signals = []
for direction, width, name in ports:
    if direction == "output":
        signals.append((name, name, "1" if control.search(name) else "0", domain(name)))
signals += probes
lines.append(f"  localparam int Signals = {len(signals)};")
lines.append("  int first_known [Signals];")
lines.append("  int unknown_after [Signals];")
lines.append("  localparam int Unknown = -1000000;")
lines.append("")
for clock in clocks:
    reset = release.get(clock, release[core_clock])
    lines += [f"  int {clock}_cycle = -{reset_cycles};",
              f"  always @(negedge {clock}) begin",
              f"    {clock}_cycle++;"]
    for number, (label, path, is_control, signal_clock) in enumerate(signals):
        if signal_clock != clock:
            continue
        lines += [f"    if ($isunknown({path})) begin",
                  f"      first_known[{number}] = Unknown;",
                  f"      if ({clock}_cycle >= {known_after} && {is_control}) begin",
                  f"        if (unknown_after[{number}] == 0) $display(\"four_state: {label} unknown at {clock} cycle %0d after reset\", {clock}_cycle);",
                  f"        unknown_after[{number}]++;",
                  f"      end",
                  f"    end else if (first_known[{number}] == Unknown) begin",
                  f"      first_known[{number}] = {clock}_cycle;",
                  f"    end"]
    lines += ["  end", ""]

lines += ["  initial begin",
          "    automatic int misses = 0;",
          "    for (int index = 0; index < Signals; index++) first_known[index] = Unknown;",
          f"    repeat ({reset_cycles} + {run_cycles}) @(posedge {core_clock});",
          "    #0.5;"]
for number, (label, path, is_control, signal_clock) in enumerate(signals):
    kind = "control" if is_control == "1" else "data"
    lines += [f"    if (first_known[{number}] == Unknown) $display(\"four_state: {kind:8s} {label:28s} unknown at the end\");",
              f"    else $display(\"four_state: {kind:8s} {label:28s} known from cycle %0d, ends at %0h\", first_known[{number}], {path});"]
    if is_control == "1":
        lines.append(f"    if (first_known[{number}] == Unknown || unknown_after[{number}] != 0) misses++;")
lines += [f"    $display(\"four_state: %0d control signals, checked from cycle {known_after} to {run_cycles} after reset\", "
          f"{sum(1 for s in signals if s[2] == '1')});",
          "    if (misses == 0) $display(\"FOUR STATE PASS\");",
          "    else begin",
          "      $display(\"FOUR STATE FAIL (%0d control signals unknown)\", misses);",
          "      $error(\"unknown control outputs\");",
          "    end",
          "    $finish;",
          "  end", "", "endmodule", ""]
open(output, "w").write("\n".join(lines))
print(f"four_state: testbench for {top}, {len(signals)} signals, {len(probes)} of them inside")
PYTHON
}

# Run one view of the level from a file list
# Ready inputs are held high in one run and low in the other, because either
# level can hide a flop without reset behind its load enable.
run() {
  local view=$1 mode=$2 list=$3 ready=$4
  local log=$work/${view}_ready$ready.log
  view="$view, ready inputs at $ready"
  echo "four_state: $level $view, reset for $reset_cycles cycles, $run_cycles cycles after"
  local start=$SECONDS
  timeout "$time_limit" "$sim" "$mode" four_state_tb "$list" +ready="$ready" > "$log" 2>&1
  local status=$?
  grep -E '^four_state:' "$log" | grep -vE 'known from cycle -?[0-9]+, ends' | head -60
  if [[ $status -eq 124 ]]; then
    echo "four_state: $view timed out after $time_limit s"
  fi
  if [[ $status -ne 0 ]] || [[ $(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -1) != "FOUR STATE PASS" ]]; then
    grep -E 'error' "$log" | head -10
    echo "four_state: $level $view failed (exit $status, $((SECONDS - start)) s), see $log"
    failures=$((failures + 1))
  else
    echo "four_state: $level $view passed in $((SECONDS - start)) s"
  fi
}

# RTL
if [[ $what == rtl || $what == both ]]; then
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$work/rtl.f"
  { ls sim/macros/*.sv sim/cells/*.sv; echo "$work/rtl_tb.sv"; } >> "$work/rtl.f"
  testbench "$work/rtl_tb.sv" || fail "no testbench"
  run rtl rtl "$work/rtl.f" 1
  run rtl rtl "$work/rtl.f" 0
fi

# Netlist, with the kit's cell models and the netlists of hardened levels
if [[ $what == netlist || $what == both ]]; then
  netlist=${source_override:-$(level_netlist "$level")}
  [[ $what == both ]] && netlist=$(level_netlist "$level")
  if [[ -z $netlist || ! -f $netlist ]]; then
    echo "four_state: no placed or final netlist of $level"
    failures=$((failures + 1))
  else
    models=${CHECKS_BUILD:-build/checks}/cells/asap7_cells.v
    if [[ ! -s $models || scripts/gate_netlist.py -nt $models ]]; then
      mkdir -p "$(dirname "$models")"
      python3 scripts/gate_netlist.py models "$models" || fail "no cell models"
    fi
    { echo "$models"; ls sim/macros/*.sv; echo rtl/common/borax_pkg.sv; } > "$work/netlist.f"
    for macro in borax_shard; do
      [[ $macro == "$level" ]] && continue
      grep -qE "^\s*$macro\s+\S+\s*\(" "$netlist" || continue
      macro_netlist=$(level_netlist "$macro")
      [[ -n $macro_netlist ]] || fail "no netlist of $macro, which $level contains"
      echo "four_state: $macro from $macro_netlist"
      echo "$macro_netlist" >> "$work/netlist.f"
    done
    { echo "$netlist"; echo "$work/netlist_tb.sv"; } >> "$work/netlist.f"
    netlist_ports=$netlist testbench "$work/netlist_tb.sv" || fail "no testbench"
    echo "four_state: netlist $netlist"
    run netlist gates "$work/netlist.f" 1
    run netlist gates "$work/netlist.f" 0
  fi
fi

if [[ $failures -ne 0 ]]; then
  echo "FOUR STATE FAIL: $level ($failures runs)"
  exit 1
fi
echo "FOUR STATE PASS: $level"
