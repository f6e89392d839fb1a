#!/usr/bin/env bash
# Cluster throughput by tracker size
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the sizes from the command line, else the two ends of the range and the 8 that the requirements allow
sizes=("$@")
if [[ ${#sizes[@]} -eq 0 ]]; then
  sizes=(16 24 8)
fi
out=${BENCH_BUILD:-build/tb2}/tracker_sizes
mkdir -p "$out"

failed=0
rows=()
for entries in "${sizes[@]}"; do
  echo "run_tracker_sizes: TRACKER_ENTRIES=$entries"
  build=$out/entries_$entries
  status=PASS
  if ! BENCH_BUILD=$build BENCH_DEFINES="BORAX_TRACKER_ENTRIES=$entries" \
      scripts/run_bench.sh borax_cluster '+test=cold' '+test=throughput'; then
    status=FAIL
    failed=$((failed + 1))
  fi

  # Collect the figures of both runs, or a dash where a run left none
  logs=$build/borax_cluster
  rate=$(grep -ho 'FIGURE sustained_lookups_per_cycle [0-9.]*' "$logs/test_throughput.log" 2>/dev/null | awk '{print $3}' || true)
  cold_lookups=$(grep -h '^COVER lookups ' "$logs/test_cold.log" 2>/dev/null | awk '{print $3}' || true)
  cold_latency=$(grep -h '^COVER max_latency_cycles ' "$logs/test_cold.log" 2>/dev/null | awk '{print $3}' || true)
  cold_edges=$(grep -ho 'cold done at core edge [0-9]*' "$logs/test_cold.log" 2>/dev/null | awk '{print $6}' || true)
  rows+=("$(printf '%7s  %-4s  %10s  %12s  %16s  %14s' "$entries" "$status" "${rate:--}" \
    "${cold_lookups:--}" "${cold_latency:--}" "${cold_edges:--}")")
done

# Print the table
echo
printf '%7s  %-4s  %10s  %12s  %16s  %14s\n' entries run lookups/cy cold_lookups cold_max_latency cold_end_edge
for row in "${rows[@]}"; do
  echo "$row"
done
echo "run_tracker_sizes: ${#sizes[@]} sizes, $failed failed"
[[ $failed -eq 0 ]]
