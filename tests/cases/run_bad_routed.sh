#!/usr/bin/env bash
# Checks of routed layouts on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CHECKS_BUILD:-build/checks}/routed_cases
rm -rf "$work"
mkdir -p "$work"
missed=0

# Run a check that must fail, and keep its output
expect_fail() {
  local name=$1
  shift
  echo "== bad input: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "-- $name: the check passed, but it must fail"
    missed=$((missed + 1))
  else
    tail -n 3 "$work/$name.log"
    echo "-- $name: failed as it must"
  fi
}

[[ -f build/borax_cluster/final/done ]] || { echo "no routed top in build/borax_cluster/final"; echo "BAD ROUTED INPUTS FAIL"; exit 1; }

# Core clock of the routed top tightened from 909 to 700 ps
tight_sdc=$work/tight_clock_func.sdc
sed -E 's/^(create_clock -name clk_core -period) 909 /\1 700 /' constraints/borax_cluster_func.sdc > "$tight_sdc"
if ! grep -q '^create_clock -name clk_core -period 700 ' "$tight_sdc"; then
  echo "-- flat_timing_tight_clock: no core clock to tighten in constraints/borax_cluster_func.sdc"
  missed=$((missed + 1))
else
  expect_fail flat_timing_tight_clock env FLAT_TIMING_BUILD="$work/flat_timing" scripts/flat_timing.sh func="$tight_sdc"
  if ! grep -qE '^FAIL func SS: setup slack -' "$work/flat_timing/report.txt" 2> /dev/null; then
    echo "-- flat_timing_tight_clock: the report shows no setup failure in the func mode"
    missed=$((missed + 1))
  fi
fi

if [[ $missed -ne 0 ]]; then
  echo "BAD ROUTED INPUTS FAIL: $missed checks passed a bad input"
  exit 1
fi
echo "BAD ROUTED INPUTS PASS: every check failed on its bad input"
