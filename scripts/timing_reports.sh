#!/usr/bin/env bash
# Hand-off timing reports
set -uo pipefail

usage() {
  cat <<'EOF'
usage: scripts/timing_reports.sh LEVEL [FOLDER]

Times the routed LEVEL (build/LEVEL/final) in each mode (func, shift) at the SS,
TT and FF corners, one session each, and writes LEVEL_MODE_CORNER_setup.rpt,
LEVEL_MODE_CORNER_hold.rpt, LEVEL_MODE_CORNER_check.rpt and summary.txt into
FOLDER, by default build/LEVEL/handoff/timing.

Negative slack is marked VIOLATED in the summary, and endpoints that a mode's
constraints leave untimed are counted in its untimed column. Neither changes the
exit status. The script exits with 1 only when it could not produce the reports:
a missing or empty input (database, SPEF, Liberty, constraints), a session that
failed or timed out, a missing or empty report, or a figure that it could not read.
EOF
}

# Stop with a message
fail() {
  echo "timing_reports: FAIL $*" >&2
  exit 1
}

# Read the arguments
if [[ $# -lt 1 || $# -gt 2 || $1 == -* ]]; then
  usage >&2
  exit 2
fi
level=$1
out=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/.."
level_build=${LEVEL_BUILD:-build/$level}
out=${out:-$level_build/handoff/timing}
[[ -f flow/$level/setup.tcl ]] || fail "no level $level (flow/$level/setup.tcl)"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

modes=(func shift)
corners=(SS TT FF)
threads=4
parallel=2
session_limit=1800

# Take the router command and hook folder from the tool layer, with the threads pinned
settings=$(scripts/router_settings.sh "$level" $threads) || fail "no router command from tools/tools.mk"
PNR=$(sed -n 1p <<< "$settings")
FLOW_HOOKS=$(sed -n 2p <<< "$settings")
[[ -n $PNR && -n $FLOW_HOOKS ]] || fail "no router command or hook folder in tools/tools.mk"

# Keep the layout flow's variables out of the sessions
# The top's functional constraints add a bound on scan_en for the layout
# flow when FLOW_LEVEL is set, which the hand-off does not read.
unset FLOW_LEVEL FLOW_BUILD

# Clear the reports of an earlier run
logs=$out/logs
mkdir -p "$logs" || fail "cannot make $logs"
rm -f "$out/summary.txt"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name=${level}_${mode}_$corner
    rm -f "$out/${name}_setup.rpt" "$out/${name}_hold.rpt" "$out/${name}_check.rpt" \
      "$logs/$name.log" "$logs/$name.figures" "$logs/$name.status"
  done
done

# Check the layout's own inputs
# Each session checks its Liberty and constraints before it reads anything.
db=$level_build/final/$level.odb
spef=$level_build/final/$level.spef
for file in "$db" "$spef"; do
  [[ -s $file ]] || fail "missing or empty file $file"
done

# Time one mode at one corner, and keep its status and wall time
run_session() {
  local mode=$1 corner=$2
  local name=${level}_${mode}_$corner
  local start=$SECONDS
  TIMING_LEVEL=$level TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_DB=$db TIMING_SPEF=$spef \
    TIMING_OUT=$out TIMING_FIGURES=$logs/$name.figures FLOW_HOOKS=$FLOW_HOOKS \
    timeout "$session_limit" $PNR scripts/timing_reports.tcl > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.status"
  echo "timing_reports: $mode $corner ended with status $status after $((SECONDS - start)) s"
}

# Run the sessions, two at a time
echo "timing_reports: $level, modes ${modes[*]}, corners ${corners[*]}, $parallel sessions of $threads threads at a time"
started=$SECONDS
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $parallel ]]; do
      wait -n
    done
    echo "timing_reports: $mode $corner started"
    run_session "$mode" "$corner" &
  done
done
wait
elapsed=$((SECONDS - started))

# Check a number
number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

# Read each session's status, reports and figures
failures=()
table=()
notes=()
declare -A mode_sdc=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name=${level}_${mode}_$corner
    log=$logs/$name.log

    # Fail a session that stopped, timed out or left an error line
    status= seconds= extra=
    read -r status seconds extra 2>/dev/null < "$logs/$name.status"
    if [[ -z ${status:-} || -n ${extra:-} ]] || ! number "$status" || ! number "$seconds"; then
      failures+=("$mode $corner: no status of the session")
      continue
    fi
    if [[ $status -ne 0 ]] || grep -qE '^(\[ERROR|Error)' "$log"; then
      reason=$(grep -m 1 '^timing_reports: FAIL' "$log" | sed 's/^timing_reports: FAIL //')
      [[ -n $reason ]] || reason=$(grep -m 1 -E '^(\[ERROR|Error)' "$log")
      [[ $status -eq 124 ]] && reason="timed out after $session_limit s"
      [[ -n $reason ]] || reason="stopped with status $status: $(tail -n 1 "$log")"
      failures+=("$mode $corner: $reason")
      continue
    fi

    # Fail a report that is missing, empty or holds no path
    missing=
    for check in setup hold check; do
      [[ -s $out/${name}_$check.rpt ]] || missing+=" ${name}_$check.rpt"
    done
    for check in setup hold; do
      report=$out/${name}_$check.rpt
      if [[ -s $report ]] && ! grep -qE 'slack \((MET|VIOLATED)\)$' "$report"; then
        missing+=" ${name}_$check.rpt (no path)"
      fi
    done
    if [[ -n $missing ]]; then
      failures+=("$mode $corner: missing or empty reports:$missing")
      continue
    fi

    # Read the figures, every line of them
    unset value
    declare -A value=()
    findings=()
    unparsed=
    done_seen=0
    while IFS= read -r line; do
      read -r kind rest <<< "$line"
      case $kind in
        constraints)
          [[ -n $rest && $rest != *" "* ]] && value[constraints]=$rest || unparsed=$line ;;
        setup|hold)
          read -r label_worst worst label_total total label_failing failing extra <<< "$rest"
          if [[ $label_worst/$label_total/$label_failing == worst/total/failing && -z $extra ]] \
            && number "$worst" && number "$total" && number "$failing"; then
            value[$kind]="$worst $total $failing"
          else
            unparsed=$line
          fi ;;
        untimed)
          number "$rest" && value[untimed]=$rest || unparsed=$line ;;
        finding)
          [[ -n $rest ]] && findings+=("$rest") || unparsed=$line ;;
        done)
          [[ -z $rest ]] && done_seen=1 || unparsed=$line ;;
        *)
          unparsed=$line ;;
      esac
      [[ -n $unparsed ]] && break
    done < <(cat "$logs/$name.figures" 2>/dev/null)
    if [[ -n $unparsed || $done_seen -ne 1 || -z ${value[constraints]:-} || -z ${value[setup]:-} \
      || -z ${value[hold]:-} || -z ${value[untimed]:-} ]]; then
      failures+=("$mode $corner: figures incomplete or unparsed${unparsed:+: $unparsed}")
      continue
    fi
    if [[ -n ${mode_sdc[$mode]:-} && ${mode_sdc[$mode]} != "${value[constraints]}" ]]; then
      failures+=("$mode $corner: constraints ${value[constraints]} differ from ${mode_sdc[$mode]}")
      continue
    fi
    mode_sdc[$mode]=${value[constraints]}

    # Mark negative slack and untimed endpoints
    read -r setup_worst setup_total setup_failing <<< "${value[setup]}"
    read -r hold_worst hold_total hold_failing <<< "${value[hold]}"
    violated=()
    [[ $setup_worst == -* || $setup_failing -ne 0 ]] && violated+=(setup)
    [[ $hold_worst == -* || $hold_failing -ne 0 ]] && violated+=(hold)
    result=met
    [[ ${#violated[@]} -ne 0 ]] && result="VIOLATED (${violated[*]})"
    table+=("$(printf '%-6s %-6s %9s %10s %7s %9s %10s %7s %8s %6s  %s' "$mode" "$corner" \
      "$setup_worst" "$setup_total" "$setup_failing" "$hold_worst" "$hold_total" "$hold_failing" \
      "${value[untimed]}" "$seconds" "$result")")
    echo "timing_reports: ${table[-1]}"
    if [[ ${value[untimed]} -ne 0 ]]; then
      notes+=("$mode $corner: ${value[untimed]} endpoints untimed, listed in ${name}_check.rpt")
    fi
    for finding in "${findings[@]}"; do
      notes+=("$mode $corner: $finding")
    done
  done
done

# Stop without a summary where a report could not be produced
if [[ ${#failures[@]} -ne 0 ]]; then
  printf 'timing_reports: %s\n' "${failures[@]}" >&2
  fail "${#failures[@]} of $((${#modes[@]} * ${#corners[@]})) sessions failed, see $logs"
fi

# Write the summary
{
  echo "Hand-off timing of $level"
  echo
  echo "Database: $db"
  echo "Parasitics: $spef, read at every corner, since the kit has one set of extraction rules."
  for mode in "${modes[@]}"; do
    echo "Mode $mode: ${mode_sdc[$mode]}, read behind the clock tree with clocks propagated."
  done
  echo "Each corner was timed in a session of its own, with its own Liberty of every cell and hardened"
  echo "level. The SRAM views are typical only and serve every corner, derated in the constraints."
  echo
  echo "Slack in ps, time in s. Untimed counts the endpoints that check_setup finds unconstrained."
  printf '%-6s %-6s %9s %10s %7s %9s %10s %7s %8s %6s  %s\n' mode corner "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing untimed time result
  printf '%s\n' "${table[@]}"
  if [[ ${#notes[@]} -ne 0 ]]; then
    echo
    echo "Findings of check_setup:"
    printf '  %s\n' "${notes[@]}"
  fi
} > "$out/summary.txt.new" && mv "$out/summary.txt.new" "$out/summary.txt" || fail "cannot write $out/summary.txt"

[[ ${#notes[@]} -eq 0 ]] || printf 'timing_reports: %s\n' "${notes[@]}"
echo "timing_reports: reports of $level in $out after $elapsed s"
