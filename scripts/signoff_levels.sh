#!/usr/bin/env bash
# Sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

levels=("$@")
[[ ${#levels[@]} -gt 0 ]] || { echo "usage: PARTITIONS='A B' scripts/signoff_levels.sh LEVEL..., partitions first"; exit 2; }
partitions=" ${PARTITIONS:-} "
ecos=" ${ECOS:-} "
out=build/signoff
verdicts=$out/verdicts.txt
mkdir -p "$out"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
dirty=$(git status --porcelain --untracked-files=no 2>/dev/null | grep -c . || true)
{
  echo "# Verdicts of make signoff at commit $commit$([[ $dirty -gt 0 ]] && echo ", with $dirty changed files")"
  date -u '+# %Y-%m-%d %H:%M UTC'
} > "$verdicts"
failed=0

# Record one step's verdict
record() {
  local level=$1 name=$2 verdict=$3
  printf '%-15s %-22s %s\n' "$level" "$name" "$verdict" | tee -a "$verdicts"
}

# Run one check and keep its last lines
check() {
  local level=$1 name=$2
  shift 2
  local log=$out/${level}_$name.log
  echo "== $level $name: $*"
  if "$@" > "$log" 2>&1; then
    record "$level" "$name" "PASS"
  else
    record "$level" "$name" "FAIL ($(tail -n 1 "$log"))"
    failed=$((failed + 1))
  fi
}

for level in "${levels[@]}"; do
  # Build the level to its GDS, and a partition to its hand-off views
  echo "== $level: build"
  target=gds
  [[ $partitions == *" $level "* ]] && target=handoff
  [[ $ecos == *" $level "* ]] && target=metal-eco
  if ! make --no-print-directory "$target" LEVEL="$level" > "$out/${level}_build.log" 2>&1; then
    record "$level" build "FAIL ($(tail -n 1 "$out/${level}_build.log"))"
    failed=$((failed + 1))
    continue
  fi
  record "$level" build PASS

  # Bump sources that the sign-off configuration includes must be this floorplan's
  generated=build/$level/floorplan/bumps.toml
  if [[ -f $generated ]]; then
    check "$level" bump-sources cmp "$generated" "flow/$level/bumps.toml"
  fi

  # The sign-off command, every check
  echo "== $level: signoff run"
  record_flag=()
  [[ ${SIGNOFF_RECORD:-0} == 1 ]] && record_flag=(--record)
  signoff run "signoff/$level.toml" --out "$out/${level}_full" -j "${SIGNOFF_THREADS:-6}" "${record_flag[@]}" > "$out/${level}_signoff.log" 2>&1
  line=$(grep -E '^SIGNOFF ' "$out/${level}_signoff.log" | tail -n 1)
  record "$level" signoff "${line:-no verdict line}"
  [[ $line == "SIGNOFF PASS"* ]] || failed=$((failed + 1))

  # The project's own checks, on a metal change from its own build folder
  if [[ $ecos == *" $level "* ]]; then
    for name in scan-shift four-state slvt-share utilization floorplan spares flat-timing handoff masks; do
      check "$level" "$name" make --no-print-directory "metal-eco-$name" LEVEL="${TOP_LEVEL:?the top level is needed for a metal change}"
    done
    continue
  fi
  check "$level" scan-shift make --no-print-directory scan-shift LEVEL="$level"
  check "$level" four-state make --no-print-directory four-state LEVEL="$level" FOUR_STATE_VIEWS=both
  check "$level" slvt-share make --no-print-directory vt-share LEVEL="$level"
  check "$level" utilization make --no-print-directory utilization LEVEL="$level" CHECK_STAGE=place
  check "$level" floorplan make --no-print-directory check-floorplan LEVEL="$level" CHECK_STAGE=place
  check "$level" spares make --no-print-directory check-spares LEVEL="$level"
  if [[ $partitions != *" $level "* ]]; then
    check "$level" flat-timing make --no-print-directory flat-timing LEVEL="$level"
    check "$level" bad-inputs tests/cases/run_bad_routed.sh
    check "$level" handoff make --no-print-directory handoff LEVEL="$level"
  fi
done

# Drop of the levels added, from their sign-off runs
if [[ ${#levels[@]} -gt 1 ]]; then
  check all ir-budget make --no-print-directory ir-budget
  for level in "${levels[@]}"; do
    [[ $ecos == *" $level "* ]] && check all ir-budget-metal make --no-print-directory metal-eco-ir-budget
  done
fi

echo "signoff_levels: verdicts in $verdicts"
cat "$verdicts"
[[ $failed -eq 0 ]]
