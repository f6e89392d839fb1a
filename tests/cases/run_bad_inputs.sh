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

# Utilization band moved off the placed shard's 53.9%
sed -E 's/^set utilization_band\(place\) .*/set utilization_band(place) {0.545 0.555}/' flow/borax_shard/targets.tcl > "$work/targets.tcl"
grep -q '0.545 0.555' "$work/targets.tcl" || { echo "no utilization band in flow/borax_shard/targets.tcl"; echo "BAD INPUTS FAIL"; exit 1; }
expect_fail utilization_band make --no-print-directory check-floorplan LEVEL=borax_shard CHECK_STAGE=place CHECK_TARGETS="$work/targets.tcl"

# Drops that add to more than the limit at 1.25 times, one that is not read, and one rail missing
drop_report() {
  python3 - "$@" <<'PYTHON'
import json, sys
path, name, vdd, vss = sys.argv[1:5]
items = [{"name": "drop/VDD", "status": "pass", "text": vdd}]
if vss != "none":
    items.append({"name": "drop/VSS", "status": "pass", "text": vss})
json.dump({"name": name, "checks": {"ir": {"status": "pass", "items": items}}}, open(path, "w"))
PYTHON
}
drop_report "$work/shard_ok.json" borax_shard "0.322 % (at most 0.5), 2.25 mV at u_park.u_macro (79.51, 22.848)" "0.313 % (at most 0.5), 2.19 mV at u_park.u_macro (79.51, 22.848)"
drop_report "$work/top_high.json" borax_cluster "2.2 % (at most 1.9), 15.4 mV at x (1, 1)" "1.5 % (at most 1.9), 10.5 mV at x (1, 1)"
drop_report "$work/top_words.json" borax_cluster "about 1.5 percent" "1.5 % (at most 1.9), 10.5 mV at x (1, 1)"
drop_report "$work/top_one_rail.json" borax_cluster "1.5 % (at most 1.9), 10.5 mV at x (1, 1)" none
drop_report "$work/top_ok.json" borax_cluster "1.772 % (at most 1.9), 12.4 mV at x (1, 1)" "1.814 % (at most 1.9), 12.7 mV at x (1, 1)"
echo "== good input: ir_budget"
if ! python3 scripts/ir_budget.py "$work/shard_ok.json" "$work/top_ok.json" > "$work/ir_budget_good.log" 2>&1; then
  tail -n 3 "$work/ir_budget_good.log"
  echo "-- ir_budget: failed on drops within the limit"
  missed=$((missed + 1))
fi
expect_fail ir_budget_over python3 scripts/ir_budget.py "$work/shard_ok.json" "$work/top_high.json"
expect_fail ir_budget_unparsed python3 scripts/ir_budget.py "$work/shard_ok.json" "$work/top_words.json"
expect_fail ir_budget_rail_missing python3 scripts/ir_budget.py "$work/shard_ok.json" "$work/top_one_rail.json"
expect_fail ir_budget_report_missing python3 scripts/ir_budget.py "$work/shard_ok.json" "$work/none.json"

# Spare cells of the placed shard: two neighbouring groups gone, a clock
# gate gone, an input off its tie and an output joined to a net
spare_def=build/borax_shard/place/borax_shard.def
spare_check() {
  python3 scripts/check_spares.py "$1" $(for lef in "$FLOW_HOME"/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    "$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    "$FLOW_HOME"/platforms/asap7/lef/{fakeram_256x128,fakeregfile_64x64}.lef; do echo --lef "$lef"; done)
}
echo "== good input: spares"
if ! spare_check "$spare_def" > "$work/spares_good.log" 2>&1; then
  tail -n 3 "$work/spares_good.log"
  echo "-- spares: failed on the placed shard"
  missed=$((missed + 1))
fi
python3 tests/cases/break_spares.py "$spare_def" "$work/spares_far.def" --drop-groups 4 5
python3 tests/cases/break_spares.py "$spare_def" "$work/spares_mix.def" --drop-cell spare_g3_ICGx1_23
python3 tests/cases/break_spares.py "$spare_def" "$work/spares_untied.def" --untie spare_g0_NAND2x1_7/A
python3 tests/cases/break_spares.py "$spare_def" "$work/spares_loaded.def" --load-output spare_g0_INVx1_0/Y
expect_fail spares_far spare_check "$work/spares_far.def"
expect_fail spares_mix spare_check "$work/spares_mix.def"
expect_fail spares_untied spare_check "$work/spares_untied.def"
expect_fail spares_loaded spare_check "$work/spares_loaded.def"
expect_fail spares_missing spare_check "$work/none.def"

# Spare flops whose scan enable is on no tie of their group
mkdir -p "$work/spare_enable/place"
sed -E 's/^( *- )spare_g0_tielo([0-9])_net /\1other_tie\2_net /' "$spare_def" > "$work/spare_enable/place/borax_shard.def"
grep -q 'other_tie1_net' "$work/spare_enable/place/borax_shard.def" || { echo "no tie net of group 0 in $spare_def"; echo "BAD INPUTS FAIL"; exit 1; }
cp build/borax_shard/design.tcl "$work/spare_enable/design.tcl"
touch "$work/spare_enable/place/done"
expect_fail spare_flop_enable make --no-print-directory check-floorplan LEVEL=borax_shard BUILD="$work/spare_enable" CHECK_STAGE=place \
  -o "$work/spare_enable/place/done"

if [[ $missed -ne 0 ]]; then
  echo "BAD INPUTS FAIL: $missed checks passed a bad input"
  exit 1
fi
echo "BAD INPUTS PASS: every check failed on its bad input"
