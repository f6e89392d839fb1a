#!/usr/bin/env bash
# Flat timing of the cluster
set -uo pipefail
cd "$(dirname "$0")/.."

top=borax_cluster
partition=borax_shard
instances="u_shard0 u_shard1 u_shard2 u_shard3"
build=${FLAT_TIMING_BUILD:-build/flat_timing}
unannotated_limit=${FLAT_TIMING_UNANNOTATED:-10}
report=$build/report.txt
rm -rf "$build"
mkdir -p "$build"

fail() {
  echo "flat_timing: $*"
  echo "FLAT TIMING FAIL: $*" | tee -a "$report"
  exit 1
}

# Mode constraints given as MODE=FILE replace the configuration's
declare -A sdc_override=()
for argument in "$@"; do
  [[ $argument == *=* ]] || fail "usage: scripts/flat_timing.sh [MODE=SDC]..."
  sdc_override[${argument%%=*}]=${argument#*=}
done

# Router command and hook folder, from the tool layer where make gave none
if [[ -z ${PNR:-} || -z ${FLOW_HOOKS:-} ]]; then
  settings=$(scripts/router_settings.sh $top) || fail "no router command from tools/tools.mk"
  PNR=${PNR:-$(sed -n 1p <<< "$settings")}
  FLOW_HOOKS=${FLOW_HOOKS:-$(sed -n 2p <<< "$settings")}
fi
[[ -n $PNR && -n $FLOW_HOOKS ]] || fail "no router command or hook folder"

# Keep the layout flow's variables out of the sessions
# The functional constraints add a bound on scan_en for the layout flow when
# FLOW_LEVEL is set, which sign-off does not read.
unset FLOW_LEVEL FLOW_BUILD

# Inputs
top_build=${LEVEL_BUILD:-build/$top}
top_netlist=$top_build/final/$top.v
top_spef=$top_build/final/$top.spef
partition_netlist=build/$partition/final/$partition.v
partition_spef=build/$partition/final/$partition.spef
partition_reports="build/$partition/final/timing.rpt build/$partition/final/hold.rpt build/$partition/final/timing_typical.rpt"
config=signoff/$top.toml
limits=signoff/$top.limits.toml
[[ -f $top_build/final/done ]] || fail "the flow of $top has not finished: no $top_build/final/done"
for file in $top_netlist $top_spef $partition_netlist $partition_spef $partition_reports $config $limits; do
  [[ -f $file ]] || fail "missing file $file"
done

# Modes and clock uncertainties of sign-off
# Sign-off times the kit's corners when the configuration names none, so a
# configuration with corners of its own, or with mode keys that this check
# does not apply, stops it.
settings=$(python3 - "$config" "$limits" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    config = tomllib.load(stream)
with open(sys.argv[2], "rb") as stream:
    limits = tomllib.load(stream)
if config.get("corner") or limits.get("corner"):
    sys.exit("the sign-off configuration names corners of its own")
modes = config.get("mode", [])
if not modes:
    sys.exit("the sign-off configuration names no mode")
clocks = limits.get("timing", {}).get("clock", []) + config.get("timing", {}).get("clock", [])
for mode in modes:
    extra = sorted(set(mode) - {"name", "sdc"})
    if extra:
        sys.exit(f"mode {mode['name']} has keys {extra} that flat timing does not apply")
    print("mode", mode["name"], " ".join(mode["sdc"]))
    for clock in clocks:
        if mode["name"] in clock.get("modes", [mode["name"]]) and "uncertainty_ns" in clock:
            hold, setup = clock["uncertainty_ns"]
            print("uncertainty", mode["name"], clock["name"], round(hold * 1000, 3), round(setup * 1000, 3))
EOF
) || fail "sign-off settings of $top not read"

modes=()
declare -A mode_sdc=() mode_uncertainty=()
while read -r kind mode rest; do
  case $kind in
    mode) modes+=("$mode"); mode_sdc[$mode]=$rest ;;
    uncertainty) mode_uncertainty[$mode]+="$rest " ;;
    *) fail "unparsed settings line: $kind $mode $rest" ;;
  esac
done <<< "$settings"
for mode in "${!sdc_override[@]}"; do
  [[ -n ${mode_sdc[$mode]:-} ]] || fail "no mode $mode in $config"
  mode_sdc[$mode]=${sdc_override[$mode]}
done
for mode in "${modes[@]}"; do
  [[ -n ${mode_uncertainty[$mode]:-} ]] || fail "no clock uncertainty for mode $mode in $limits"
  for file in ${mode_sdc[$mode]}; do
    [[ -f $file ]] || fail "missing file $file"
  done
done
main_mode=${modes[0]}
corners=(SS TT FF)

echo "flat_timing: $top with $instances ($partition), modes ${modes[*]}, corners ${corners[*]}"

# Check a number
number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

# Run one session a corner and mode
failures=()
sessions=0
table=()
partition_table=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name=${mode}_$corner
    dir=$build/$name
    mkdir -p "$dir"
    echo "flat_timing: $mode mode, $corner corner"
    reports=
    [[ $mode == "$main_mode" ]] && reports=$partition_reports
    start=$SECONDS
    FLAT_TOP=$top FLAT_PARTITION=$partition FLAT_INSTANCES=$instances FLAT_CORNER=$corner FLAT_MODE=$mode \
      FLAT_SDC=${mode_sdc[$mode]} FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
      FLAT_PARTITION_NETLIST=$partition_netlist FLAT_PARTITION_SPEF=$partition_spef \
      FLAT_PARTITION_REPORTS=$reports FLAT_UNCERTAINTY=${mode_uncertainty[$mode]} \
      FLAT_UNANNOTATED_LIMIT=$unannotated_limit FLAT_OUT=$dir FLOW_HOOKS=$FLOW_HOOKS \
      $PNR scripts/flat_timing.tcl > "$dir/session.log" 2>&1
    status=$?
    wall=$((SECONDS - start))

    # A session that stopped or left an error line fails
    if [[ $status -ne 0 ]] || grep -qE '^(\[ERROR|Error)' "$dir/session.log"; then
      reason=$(grep -m 1 '^flat_timing: FAIL' "$dir/session.log" | sed 's/^flat_timing: FAIL //')
      [[ -n $reason ]] || reason=$(grep -m 1 -E '^(\[ERROR|Error)' "$dir/session.log")
      [[ -n $reason ]] || reason="stopped with status $status: $(tail -n 1 "$dir/session.log")"
      echo "flat_timing: $mode $corner: $reason"
      failures+=("$mode $corner: $reason")
      table+=("$(printf '%-6s %-6s  %s' "$mode" "$corner" "no figures: $reason")")
      continue
    fi

    # Read the session's figures, every line of them
    figures=$dir/figures.txt
    declare -A value=()
    done_seen=0
    unparsed=
    while read -r line; do
      read -r kind scope rest <<< "$line"
      case $kind in
        setup|hold)
          read -r scope label_worst worst label_total total label_failing failing label_endpoints endpoints extra <<< "$scope $rest"
          if [[ $label_worst/$label_total/$label_failing/$label_endpoints == worst/total/failing/endpoints && -z $extra ]] \
            && number "$worst" && number "$total" && number "$failing" && number "$endpoints"; then
            value[$kind,$scope]="$worst $total $failing $endpoints"
          else
            unparsed=$line
          fi ;;
        annotation)
          read -r label_loaded loaded label_partial partial label_dangling dangling extra <<< "$scope $rest"
          if [[ $label_loaded/$label_partial/$label_dangling == loaded/partial/dangling && -z $extra ]] \
            && number "$loaded" && number "$partial" && number "$dangling"; then
            value[annotation]="$loaded $partial $dangling"
          else
            unparsed=$line
          fi ;;
        path)
          read -r check kind_of_path slack start_point end_point extra <<< "$scope $rest"
          if [[ $check =~ ^(setup|hold)$ && $kind_of_path =~ ^(ending|entering|leaving)$ && -n $end_point && -z $extra ]] \
            && number "$slack"; then
            value[path,$check,$kind_of_path]=$slack
          else
            unparsed=$line
          fi ;;
        alone)
          read -r check where slack extra <<< "$scope $rest"
          if [[ $check =~ ^(setup|hold)$ && -n $where && -z $extra ]] && number "$slack"; then
            value[alone,$check,$where]=$slack
          else
            unparsed=$line
          fi ;;
        compare)
          read -r check where pin slack flat_values <<< "$scope $rest"
          read -r -a flat_list <<< "$flat_values"
          [[ $check =~ ^(setup|hold)$ && -n $pin && ${#flat_list[@]} -eq $(wc -w <<< "$instances") ]] && number "$slack" \
            || unparsed=$line
          for flat in "${flat_list[@]}"; do
            [[ $flat == untimed ]] || number "$flat" || unparsed=$line
          done ;;
        session)
          read -r label_seconds seconds label_memory memory extra <<< "$scope $rest"
          if [[ $label_seconds/$label_memory == seconds/memory_mb && -z $extra ]] && number "$seconds" && number "$memory"; then
            value[session]="$seconds $memory"
          else
            unparsed=$line
          fi ;;
        done)
          [[ -z $scope ]] && done_seen=1 || unparsed=$line ;;
        *)
          unparsed=$line ;;
      esac
      [[ -n $unparsed ]] && break
    done < <(cat "$figures" 2>/dev/null)
    if [[ -n $unparsed || $done_seen -ne 1 || -z ${value[setup,all]:-} || -z ${value[hold,all]:-} \
      || -z ${value[annotation]:-} || -z ${value[session]:-} ]]; then
      reason="figures incomplete or unparsed${unparsed:+: $unparsed}"
      echo "flat_timing: $mode $corner: $reason"
      failures+=("$mode $corner: $reason")
      table+=("$(printf '%-6s %-6s  %s' "$mode" "$corner" "no figures: $reason")")
      unset value
      continue
    fi
    sessions=$((sessions + 1))

    # Judge setup and hold
    read -r setup_worst setup_total setup_failing setup_endpoints <<< "${value[setup,all]}"
    read -r hold_worst hold_total hold_failing hold_endpoints <<< "${value[hold,all]}"
    read -r seconds memory <<< "${value[session]}"
    verdict=met
    for check in setup hold; do
      read -r worst total failing endpoints <<< "${value[$check,all]}"
      if [[ $worst == -* || $failing -ne 0 ]]; then
        verdict=FAIL
        failures+=("$mode $corner: $check slack $worst ps, total $total ps, $failing of $endpoints endpoints failing")
      fi
    done
    line=$(printf '%-6s %-6s %9s %10s %7s %9s %10s %7s %7s %7s %6s  %s' "$mode" "$corner" \
      "$setup_worst" "$setup_total" "$setup_failing" "$hold_worst" "$hold_total" "$hold_failing" \
      "$wall" "$memory" "$(cut -d' ' -f1-2 <<< "${value[annotation]}" | tr ' ' /)" "$verdict")
    table+=("$line")
    echo "flat_timing: $line"

    # Worst slack inside each copy, beside the partition alone
    for check in setup hold; do
      row=$(printf '%-6s %-6s %-5s' "$mode" "$corner" "$check")
      for instance in $instances; do
        read -r worst total failing endpoints <<< "${value[$check,$instance]:-none}"
        row+=$(printf ' %9s' "$worst")
      done
      case $corner in SS) flow_corner=slow ;; TT) flow_corner=typical ;; FF) flow_corner=fast ;; esac
      row+=$(printf ' %9s' "${value[alone,$check,$flow_corner]:--}")
      partition_table+=("$row")
    done
    unset value
  done
done

# Write the report
{
  echo "Flat timing of $top"
  echo
  echo "Netlists: $top_netlist, and $partition_netlist for $instances."
  echo "Parasitics: $top_spef, and $partition_spef read with -path for each copy."
  echo "The kit has one set of extraction rules, so every corner reads the same SPEF files."
  echo "Derates: 5% early and late on cells and wires, 10% on the SRAMs' typical views."
  echo "Clock uncertainties (ps, pattern hold setup) from $limits:"
  for mode in "${modes[@]}"; do
    echo "  $mode: ${mode_uncertainty[$mode]}(constraints ${mode_sdc[$mode]})"
  done
  echo "Loaded nets without parasitics, partly annotated ones included: at most $unannotated_limit."
  echo
  echo "Slack by mode and corner (ps; time in s, memory in MB; nets without and with partial parasitics)"
  printf '%-6s %-6s %9s %10s %7s %9s %10s %7s %7s %7s %6s  %s\n' mode corner "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing time memory nets verdict
  printf '%s\n' "${table[@]}"
  echo
  echo "Worst slack at endpoints inside each copy of $partition (ps), and the partition alone"
  printf '%-6s %-6s %-5s' mode corner check
  for instance in $instances; do printf ' %9s' "$instance"; done
  printf ' %9s\n' alone
  printf '%s\n' "${partition_table[@]}"
  echo
  echo "The partition alone was timed by its own flow, in its main mode with scan_en free,"
  echo "at the slow, typical and fast corners in one session; 'untimed' marks an endpoint"
  echo "that the top's mode leaves without a check."
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      if [[ -f $build/${mode}_$corner/summary.txt ]]; then
        echo
        echo "Worst paths, $(cat "$build/${mode}_$corner/summary.txt")"
      fi
    done
  done
  echo
  if [[ ${#failures[@]} -ne 0 ]]; then
    printf 'FAIL %s\n' "${failures[@]}"
  fi
} > "$report"
echo "flat_timing: report in $report"

expected=$((${#modes[@]} * ${#corners[@]}))
if [[ ${#failures[@]} -ne 0 ]]; then
  printf 'flat_timing: %s\n' "${failures[@]}"
  verdict="FLAT TIMING FAIL: ${#failures[@]} findings in $sessions of $expected sessions"
elif [[ $sessions -ne $expected ]]; then
  verdict="FLAT TIMING FAIL: $sessions of $expected sessions ran"
else
  verdict="FLAT TIMING PASS: $top met setup and hold in every mode (${modes[*]}) at every corner (${corners[*]})"
fi
echo "$verdict" >> "$report"
echo "$verdict"
[[ $verdict == "FLAT TIMING PASS"* ]]
