#!/usr/bin/env bash
# Shard protocol model runs

set -u

models_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$models_dir/../build/models}
threads=${MODEL_THREADS:-3}
time_limit=300
failures=0
runs=0
only=${1:-*}

mkdir -p "$build_dir"

# check the tools
for tool in rumur gcc timeout stdbuf; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool is not installed (apt package rumur for the model checker)"
    exit 1
  fi
done
echo "models: $(rumur --version 2>&1 | head -1), $threads threads, ${time_limit} s a model"

# Print the counterexample as one line per cycle at the shard ports. The
# model's install register stands for the second install register of the
# RTL, so an install is listed one cycle ahead of the step that fills it,
# in the cycle of its handshake. The drain column gives the entry whose
# park-buffer read is issued, and the last column notes the cycles that
# write the set or free a tracker entry.
write_stimulus() {
  awk '
    function flush() {
      if (cycle == 0) return
      lookups[cycle] = lookup; readys[cycle] = ready; drains[cycle] = drain
      notes_of[cycle] = (notes == "" ? "-" : substr(notes, 2))
      last = cycle
    }
    /^Rule "install", e: / { sub(/ fired\./, ""); split($0, part, "e: "); installs[cycle - 1] = installs[cycle - 1] " " part[2] }
    /^Rule "foreign install"/ { installs[cycle - 1] = installs[cycle - 1] " other flow" }
    /^Rule "cycle/ {
      flush()
      cycle++
      notes = ""
      lookup = "-"; drain = "-"; ready = "0"
      if (match($0, /f: Flow_[0-9]+/)) lookup = substr($0, RSTART + 3, RLENGTH - 3)
      if ($0 ~ /pop: true/) ready = "1"
    }
    /^drain_write:Entry_/ { if (cycle > 0) { split($0, part, ":"); drain = part[2] } }
    /^ways\[/ { set = set $0 ";" }
    /^tracker\[Entry_[0-9]+\]\.state:/ {
      split($0, part, /[][]/)
      if (cycle > 0 && state[part[2]] != "" && state[part[2]] !~ /Undefined/ && $0 ~ /Undefined/) notes = notes " free " part[2]
      state[part[2]] = $0
    }
    /^----------/ {
      if (cycle > 0 && set != previous_set) notes = notes " write"
      if (set != "") previous_set = set
      set = ""
    }
    /^End of the error trace/ { flush(); done = 1 }
    END {
      if (!done) flush()
      printf "%5s  %-8s %-26s %-9s %-8s %s\n", "cycle", "lookup", "install", "rsp_ready", "drain", "in the model"
      for (c = 0; c <= last; c++) {
        if (c == 0 && installs[0] == "") continue
        printf "%5d  %-8s %-26s %-9s %-8s %s\n", c, (c in lookups ? lookups[c] : "-"), (installs[c] == "" ? "-" : substr(installs[c], 2)), (c in readys ? readys[c] : "0"), (c in drains ? drains[c] : "-"), (c in notes_of ? notes_of[c] : "-")
      }
    }
  ' "$1"
}

# run_model NAME SOURCE EXPECT RUMUR_OPTIONS [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must report.
run_model() {
  local name=$1 source=$2 expect=$3 options=$4
  shift 4
  local model=$build_dir/$name.m
  local log=$build_dir/$name.log

  # skip runs that the optional pattern leaves out
  case $name in
    $only) ;;
    *) return ;;
  esac
  runs=$((runs + 1))

  # set the constants of this run
  cp "$source" "$model"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$model"; then
      echo "FAIL  $name: constant $constant not found"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
  done

  # generate and compile the verifier
  echo "model $name: generating ($*)"
  if ! rumur $options "$model" -o "$build_dir/$name.c" > "$build_dir/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur failed, see $build_dir/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread > "$build_dir/$name.gcc.log" 2>&1; then
    echo "FAIL  $name: gcc failed, see $build_dir/$name.gcc.log"
    failures=$((failures + 1))
    return
  fi

  # check it
  echo "model $name: checking, expecting ${expect}"
  local start=$SECONDS
  timeout "$time_limit" stdbuf -oL "$build_dir/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(awk '/states, .* rules fired/ { print $1 }' "$log" | tail -1)
  local summary="${states:-?} states, ${seconds} s"

  if [ "$status" -eq 124 ]; then
    echo "FAIL  $name: time-out after ${time_limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS  $name: no error, $summary"
    else
      echo "FAIL  $name: $(grep -A1 'error trace for\|liveness property' "$log" | grep -v 'error trace for' | head -1 | sed 's/^[[:space:]]*//'), $summary"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      local steps
      steps=$(grep -c '^Rule .* fired\.$' "$log")
      if [ "${name#pipeline}" != "$name" ] && [ "${options#--threads 1 }" != "$options" ]; then
        write_stimulus "$log" > "$build_dir/$name.stimulus"
        steps="$(grep -c '^Rule "cycle' "$log") cycles"
      else
        steps="$steps steps"
      fi
      echo "PASS  $name: counterexample \"$expect\" after $steps, $summary"
    else
      echo "FAIL  $name: expected \"$expect\", see $log"
      failures=$((failures + 1))
    fi
  fi
}

messages=$models_dir/shard_messages.m
pipeline=$models_dir/shard_pipeline.m

# Shipped rules get the fast verifier. Broken variants run on one thread,
# so the first counterexample is the same on every run, and keep the
# scalarset schedules, so flow and entry names hold across the trace.
fast="--threads $threads --scalarset-schedules off"
trace="--threads 1 --counterexample-trace full"
medium="ENTRY_COUNT=4 SLOT_COUNT=4 FOREIGN_INSTALLS=false"
wide="ENTRY_COUNT=8 SLOT_COUNT=8 FOREIGN_INSTALLS=false CHECK_LIVENESS=false"

# message model
run_model messages "$messages" pass "$fast"
run_model messages_free_without_fence "$messages" "fence for a free entry" "$trace" BROKEN=1
run_model messages_overlap_installs "$messages" "install write undoes an entry written after its read" "$trace" BROKEN=2
run_model messages_hit_first "$messages" "response leaves ahead of an earlier packet of its flow" "$trace" BROKEN=3
run_model messages_free_before_join "$messages" "free while packets are parked on the entry" "$trace" BROKEN=4

# pipeline model, shipped rules
run_model pipeline_small "$pipeline" pass "$fast"
run_model pipeline_medium "$pipeline" pass "$fast" ENTRY_COUNT=4 SLOT_COUNT=4
run_model pipeline_wide "$pipeline" pass "$fast" $wide RESPONSE_BACKPRESSURE=false

# Eight entries and slots with back-pressure run past the time limit.
run_model pipeline_wide_backpressure "$pipeline" pass "$fast" $wide ENTRY_COUNT=7 SLOT_COUNT=7

# pipeline model, changes that must still pass
run_model pipeline_medium_wait3 "$pipeline" pass "$fast" $medium BROKEN=1 RETIRE_WAIT=3
run_model pipeline_medium_no_drain_hold "$pipeline" pass "$fast" ENTRY_COUNT=4 SLOT_COUNT=4 BROKEN=14

# pipeline model, one rule broken at a time
run_model pipeline_wait2 "$pipeline" "flow installed while the set already holds it" "$trace" $medium BROKEN=1 RETIRE_WAIT=2
run_model pipeline_early_free "$pipeline" "flow installed while the set already holds it" "$trace" $medium BROKEN=1
run_model pipeline_overlap_installs "$pipeline" "install write undoes an entry written after its read" "$trace" $medium BROKEN=2
run_model pipeline_pop_join_merge "$pipeline" "every park slot is free or on exactly one live list" "$trace" $medium BROKEN=3
run_model pipeline_free_ignores_join "$pipeline" "every park slot is free or on exactly one live list" "$trace" $medium BROKEN=4
run_model pipeline_no_credit "$pipeline" "lookup reaches S4 with the park buffer full" "$trace" $medium BROKEN=5
run_model pipeline_drain_any_slot "$pipeline" "response FIFO overflows" "$trace" $medium BROKEN=6
run_model pipeline_drain_ignores_admission "$pipeline" "response FIFO overflows" "$trace" $medium BROKEN=12
run_model pipeline_stall_at_s4 "$pipeline" "install starved at S0" "$trace" $medium BROKEN=8
run_model pipeline_hit_first "$pipeline" "hit leaves ahead of parked packets of its flow" "$trace" $medium BROKEN=9
run_model pipeline_set_only_match "$pipeline" "drained packet carries another flow's backend" "$trace" $medium BROKEN=10
run_model pipeline_no_allocation_forward "$pipeline" "drained packet leaves ahead of an earlier packet of its flow" "$trace" $medium BROKEN=11
run_model pipeline_join_keeps_retiring "$pipeline" "liveness property \"every parked packet can leave\" violated" "$trace --deadlock-detection off" $medium BROKEN=13 CHECK_PROGRESS=false

# Starving a drain takes hits at full rate, which only the wide
# configuration admits, so this one runs on the fast verifier.
run_model pipeline_one_fifo_write "$pipeline" "drain starved while responses leave" "$fast" $wide RESPONSE_BACKPRESSURE=false BROKEN=7

if [ "$runs" -eq 0 ]; then
  echo "FAIL  no run matches $only"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "models: $failures of $runs runs FAILED"
  exit 1
fi
echo "models: all $runs runs PASS"
