#!/usr/bin/env bash
# Checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CHECKS_BUILD:-build/checks}/cases
rm -rf "$work"
mkdir -p "$work"
netlist=build/borax_shard/place/borax_shard.v
missed=0

# Run a check that must fail, and keep its output
expect_fail() {
  local name=$1
  shift
  echo "== bad input: $name"
  if CHECKS_BUILD=$work/$name "$@" > "$work/$name.log" 2>&1; then
    echo "-- $name: the check passed, but it must fail"
    missed=$((missed + 1))
  else
    tail -n 3 "$work/$name.log"
    echo "-- $name: failed as it must"
  fi
}

[[ -f $netlist ]] || { echo "no $netlist"; echo "BAD INPUTS FAIL"; exit 1; }

# Chain order of the good netlist
python3 scripts/gate_netlist.py chains --top borax_shard --netlist "$netlist" --chains 18 \
  --expect 0=build/borax_shard/global_place/scan_chains.rpt --order "$work/order.txt" --table "$work/chains.txt" > /dev/null \
  || { echo "chain trace of $netlist failed"; echo "BAD INPUTS FAIL"; exit 1; }

# Scan chains swapped at one position, and one cut
python3 tests/cases/break_scan_chain.py "$netlist" "$work/order.txt" "$work/swapped.v" --swap 0 2 100
python3 tests/cases/break_scan_chain.py "$netlist" "$work/order.txt" "$work/cut.v" --cut 5 150
expect_fail scan_swapped scripts/scan_shift.sh borax_shard "$work/swapped.v"
expect_fail scan_cut scripts/scan_shift.sh borax_shard "$work/cut.v"
expect_fail scan_missing scripts/scan_shift.sh borax_shard "$work/none.v"

# Scan outputs strobed in the first cycle after scan_en rose
expect_fail scan_enable_lead env SCAN_SHIFT_PLUSARGS=+strobe_first scripts/scan_shift.sh borax_shard "$netlist"

# Control flop without reset
python3 tests/cases/drop_reset.py designs/borax_shard.json rtl/shard/borax_shard.sv newflow_valid "$work/no_reset"
expect_fail four_state_no_reset scripts/four_state.sh borax_shard rtl "$work/no_reset/borax_shard.json"

# Every RVT cell made SLVT, and a line that is no statement
sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$netlist" > "$work/slvt.v"
awk 'NR == 40000 { print "  stray words;" } { print }' "$netlist" > "$work/unparsed.v"
expect_fail vt_share_slvt python3 scripts/vt_share.py borax_shard "$work/slvt.v"
expect_fail vt_share_unparsed python3 scripts/vt_share.py borax_shard "$work/unparsed.v"

if [[ $missed -ne 0 ]]; then
  echo "BAD INPUTS FAIL: $missed checks passed a bad input"
  exit 1
fi
echo "BAD INPUTS PASS: every check failed on its bad input"
