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

# ECO derivation on a small pair: the good case finds the changed register
# and the new one; a renamed register, or a new one that the patch does not
# name, stops it
eco_case=tests/cases/eco_derive
eco_libs=()
for group in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
    SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  eco_libs+=(--lib "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
done
derive() {
  local layout=$1
  shift
  python3 eco/derive_patch.py --reference $eco_case/reference.v --layout "$layout" --placement $eco_case/layout.def \
    "${eco_libs[@]}" --prove r0 --constant scan_en=0 --out "$work/eco_patch.tcl" --report "$work/eco_report.txt" "$@"
}
echo "== good input: eco_derive"
if ! derive $eco_case/layout.v --new-register r1 > "$work/eco_derive_good.log" 2>&1 \
    || ! grep -q '^eco_rewire {r0} D ' "$work/eco_patch.tcl" || ! grep -q '^eco_register {r1} ' "$work/eco_patch.tcl"; then
  tail -n 3 "$work/eco_derive_good.log"
  echo "-- eco_derive: missed the changed register or the new one"
  missed=$((missed + 1))
fi
sed 's/\br0\b/r0_renamed/' $eco_case/layout.v > "$work/eco_renamed.v"
expect_fail eco_register_renamed derive "$work/eco_renamed.v" --new-register r1
expect_fail eco_register_unnamed derive $eco_case/layout.v

# Run a check that must fail, and find its message in the output
expect_error() {
  local name=$1 message=$2
  local before=$missed
  shift 2
  expect_fail "$name" "$@"
  if [[ $missed -eq $before ]] && ! grep -q -- "$message" "$work/$name.log"; then
    echo "-- $name: failed, but without \"$message\""
    missed=$((missed + 1))
  fi
}

# Metal-only patch on a small pair: the good case moves the load of n1b
# onto n1b OR (q1 AND q2); a new register, a term that no cube of layout
# nets gives (q1 XOR q2), or a term read from the clk2 register stops it
metal_case=tests/cases/metal_derive
metal_derive() {
  local name=$1 reference=$2
  shift 2
  python3 eco/derive_patch.py --reference "$metal_case/$reference" --layout $metal_case/layout.v \
    --placement $metal_case/layout.def "${eco_libs[@]}" --prove r0 --constant scan_en=0 --spares 'spare_*' \
    --metal "$work/$name.v" --out "$work/$name.tcl" --report "$work/$name.txt" "$@"
}
echo "== good input: metal_derive"
if ! metal_derive metal_patch reference.v > "$work/metal_derive_good.log" 2>&1 \
    || [[ $(grep -c '^ *assign ' "$work/metal_patch.v") -ne 1 ]] \
    || ! grep -q '^  assign patch_0 = layout_[0-9] | (layout_[0-9] & layout_[0-9]);$' "$work/metal_patch.v" \
    || ! grep -qx '// output patch_0 n1b' "$work/metal_patch.v" \
    || ! grep -qxF 'point patch_0 {n1b} {{r0} D}' "$work/metal_patch.tcl" \
    || ! grep -qF 'patch_0 = n1b |(q1 & q2), 1 loads moved' "$work/metal_patch.txt"; then
  tail -n 3 "$work/metal_derive_good.log"
  echo "-- metal_derive: no patch point n1b | (q1 & q2) for r0"
  missed=$((missed + 1))
fi
expect_error metal_new_register "a metal-only patch adds no register" \
  metal_derive metal_new_register reference_new_register.v --new-register rn
expect_error metal_no_cube "no metal patch point covers" metal_derive metal_no_cube reference_xor.v
expect_error metal_other_clock "no metal patch point covers" metal_derive metal_other_clock reference_other_clock.v

# Spares for a patch on the placed shard, whose point loads lie about 8 um
# from the centre of group 0 and more than 30 um from every other group
spare_lefs=()
for lef in "$FLOW_HOME"/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    "$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    "$FLOW_HOME"/platforms/asap7/lef/{fakeram_256x128,fakeregfile_64x64}.lef; do
  spare_lefs+=(--lef "$lef")
done
assign() {
  local name=$1 mapped=$2 reach=$3
  shift 3
  python3 eco/assign_spares.py --mapped "$mapped" --logic $metal_case/shard_logic.v --points $metal_case/shard_points.tcl \
    --def "$spare_def" "${spare_lefs[@]}" --reach "$reach" --out "$work/$name.tcl" --report "$work/$name.rpt" "$@"
}
spare_kinds=$(sed -n 's/^SPARE_KINDS := //p' Makefile)
[[ -n $spare_kinds ]] || { echo "no SPARE_KINDS in the Makefile"; echo "BAD INPUTS FAIL"; exit 1; }
cp $metal_case/shard_two_ao21.v $metal_case/shard_ao22.v "$work/"

# Map onto the spare kinds, which gives one OR2x2 and one AO21x1
echo "== good input: metal_spares"
if ! tools/map_spares.sh $metal_case/shard_logic.v "$work/shard_mapped.v" $spare_kinds > "$work/metal_spares_good.log" 2>&1 \
    || ! assign metal_spares "$work/shard_mapped.v" 10 >> "$work/metal_spares_good.log" 2>&1 \
    || [[ $(grep -c '^spare_use ' "$work/metal_spares.tcl") -ne 2 ]] \
    || ! grep -q '^spare_use {spare_g0_OR2x2_12} OR2x2_ASAP7_75t_R ' "$work/metal_spares.tcl" \
    || ! grep -q '^spare_use {spare_g0_AO21x1_21} AO21x1_ASAP7_75t_R ' "$work/metal_spares.tcl" \
    || ! grep -qxF 'move_loads {u_s0._0024_} {metal_eco_patch_0} {{u_s0._0362_} A2 {u_s0._0363_} A1}' "$work/metal_spares.tcl"; then
  tail -n 3 "$work/metal_spares_good.log"
  echo "-- metal_spares: no OR2x2 and AO21x1 of group 0 for the patch"
  missed=$((missed + 1))
fi

# Two AO21x1 fit once the reach takes in a second group
echo "== good input: metal_spares_wide"
if ! assign metal_spares_wide "$work/shard_two_ao21.v" 50 > "$work/metal_spares_wide.log" 2>&1 \
    || [[ $(grep -c '^spare_use {spare_g[0-9]*_AO21x1_[0-9]*} ' "$work/metal_spares_wide.tcl") -ne 2 ]]; then
  tail -n 3 "$work/metal_spares_wide.log"
  echo "-- metal_spares_wide: two AO21x1 found no spares within 50 um"
  missed=$((missed + 1))
fi
expect_error metal_spares_count "no free AO21x1_ASAP7_75t_R in the groups within 10 um" \
  assign metal_spares_count "$work/shard_two_ao21.v" 10
expect_error metal_spares_kind "no free AO22x1_ASAP7_75t_R in the groups within 50 um" \
  assign metal_spares_kind "$work/shard_ao22.v" 50
expect_error metal_spares_reach "in the groups within 1 um of .*; they hold {}" \
  assign metal_spares_reach "$work/shard_mapped.v" 1

# With the mapper, as the flow runs it, a kind that runs out is mapped away
# until the mapping itself fails
expect_error metal_spares_reach_remap "assign_spares: ERROR: \(the mapping without\|no mapping fits\)" \
  assign metal_spares_reach_remap "$work/shard_mapped.v" 1 --mapper tools/map_spares.sh --kinds $spare_kinds

# Spare check of the patch: the used spares connected passes; used spares
# still tied, a used one left off the list, or no spare_use line fails
used_check() {
  python3 scripts/check_spares.py "$1" "${spare_lefs[@]}" --used "$2"
}
shard_patch=$metal_case/shard_patch.tcl
python3 tests/cases/make_metal_case.py "$spare_def" $shard_patch "$work/metal_connected.def" \
  || { echo "no connected spares in $work/metal_connected.def"; echo "BAD INPUTS FAIL"; exit 1; }
echo "== good input: spares_used"
if ! used_check "$work/metal_connected.def" $shard_patch > "$work/spares_used_good.log" 2>&1 \
    || ! grep -q '^spares: 2 in use' "$work/spares_used_good.log"; then
  tail -n 3 "$work/spares_used_good.log"
  echo "-- spares_used: failed on the connected spares"
  missed=$((missed + 1))
fi
grep -v '^spare_use {spare_g0_OR2x2_12} ' $shard_patch > "$work/metal_one_spare.tcl"
grep -v '^spare_use ' $shard_patch > "$work/metal_no_spare.tcl"
expect_error spares_used_tied "spare_g0_AO21x1_21/A1 is used but still tied" used_check "$spare_def" $shard_patch
expect_error spares_used_unlisted "spare_g0_OR2x2_12/A is not tied to a spare tie cell" \
  used_check "$work/metal_connected.def" "$work/metal_one_spare.tcl"
expect_error spares_used_none "no spare_use line" used_check "$work/metal_connected.def" "$work/metal_no_spare.tcl"

if [[ $missed -ne 0 ]]; then
  echo "BAD INPUTS FAIL: $missed checks passed a bad input"
  exit 1
fi
echo "BAD INPUTS PASS: every check failed on its bad input"
