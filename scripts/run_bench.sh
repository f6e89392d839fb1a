#!/usr/bin/env bash
# Testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the design name (or a design file), then any runs to make instead of the design's own list
name=${1:?usage: scripts/run_bench.sh NAME [PLUSARGS ...], for example borax_shard '+test=heavy'}
shift
design=designs/$name.json
if [[ $name == *.json ]]; then
  design=$name
  name=$(basename "$name" .json)
fi
if [[ ! -f $design ]]; then
  echo "run_bench: no $design" >&2
  exit 2
fi

# Read the bench from the design description
read_json() {
  python3 -c "import json, sys; d = json.load(open('$design')); print($1)"
}
bench_top=$(read_json "d['bench']['top']")
period_ns=$(read_json "d['clocks'][0]['period_ns']")
mapfile -t design_files < <(read_json "'\n'.join(d['files'])")
mapfile -t bench_files < <(read_json "'\n'.join(d['bench']['files'])")
mapfile -t include_dirs < <(read_json "'\n'.join(d.get('inc', []) + d['bench'].get('inc', []))")
mapfile -t defines < <(read_json "'\n'.join(d.get('defines', []) + d['bench'].get('defines', []))")
if [[ $# -gt 0 ]]; then
  entries=("$@")
else
  mapfile -t entries < <(read_json "'\n'.join(d['bench']['plusargs'])")
fi

build=${BENCH_BUILD:-build/tb2}/$name
mkdir -p "$build"

# Build with the macro and cell models, adding the defines of BENCH_DEFINES (NAME=VALUE, space separated)
include_args=()
for dir in "${include_dirs[@]}"; do
  [[ -n $dir ]] && include_args+=("+incdir+$dir")
done
for define in "${defines[@]}" ${BENCH_DEFINES:-}; do
  [[ -n $define ]] && include_args+=("+define+$define")
done
echo "run_bench: building $bench_top${BENCH_DEFINES:+ with $BENCH_DEFINES}"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$bench_top" -Mdir "$build/obj" -o "$bench_top" \
    "${include_args[@]}" "${design_files[@]}" sim/macros/*.sv sim/cells/*.sv "${bench_files[@]}" \
    > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20 >&2 || true
  echo "run_bench: build failed, see $build/build.log" >&2
  exit 1
fi
echo "run_bench: built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run each entry with the core clock's period last
failed=0
total=0
for entry in "${entries[@]}"; do
  run_name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$build/$(echo "$run_name" | tr '=,' '_-').log
  read -r -a run_args <<< "$entry"
  start=$(date +%s.%N)
  set +e
  "$build/obj/$bench_top" "${run_args[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator prints its own lines after $finish; the bench's last line comes before them
  last=$(sed -e '/^- .*: Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  verdict=FAIL
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  fi
  printf 'run_bench: %-26s %s  %5.1f s' "$run_name" "$verdict" "$seconds"
  grep -E '^FIGURE' "$log" | tr '\n' ' ' | sed 's/^/  /' || true
  echo
  if [[ $verdict == FAIL ]]; then
    failed=$((failed + 1))
    grep -m 3 -E 'BENCH ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /' || true
  fi
done
printf 'run_bench: %d runs, %d failed, %.1f s of run time\n' "${#entries[@]}" "$failed" "$total"
[[ $failed -eq 0 ]]
