#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "-- ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Judge a sign-off run by its verdict line, since a partial run exits 0
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" 2>&1 | tee "$out.log" | tail -n 40
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.log" && ! grep -Eq '^SIGNOFF (FAIL|ERROR)' "$out.log"
}

mkdir -p build/ci

# Check function at both levels
step "shard lock, design, bench, coverage, mutants" verdict build/ci/shard_function signoff/borax_shard.toml --only lock,design,bench,coverage,mutants
step "cluster lock, design, bench, coverage, mutants" verdict build/ci/cluster_function signoff/borax_cluster.toml --only lock,design,bench,coverage,mutants

# Place the partition and prove its netlist
step "shard flow through placement" make ci-place LEVEL=borax_shard
step "shard placed netlist equals the RTL" make ci-equiv LEVEL=borax_shard

# Check scan, resets and threshold flavours
step "shard scan shift" make scan-shift LEVEL=borax_shard CHECK_STAGE=place
step "shard four-state reset" make four-state LEVEL=borax_shard FOUR_STATE_VIEWS=rtl
step "cluster four-state reset" make four-state LEVEL=borax_cluster FOUR_STATE_VIEWS=rtl
step "shard SLVT share" make vt-share LEVEL=borax_shard CHECK_STAGE=place
step "checks fail on bad inputs" tests/cases/run_bad_inputs.sh

# Hold constraints and floorplan to the targets
step "shard early sign-off" make ci-early LEVEL=borax_shard
step "cluster early sign-off" make ci-early LEVEL=borax_cluster
step "floorplan and scan targets" make ci-floorplan LEVEL=borax_shard
step "shard spare cells" make check-spares LEVEL=borax_shard SPARE_STAGE=place

echo "CI: ${missed[*]:-nothing} missed"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
