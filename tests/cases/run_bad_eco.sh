#!/usr/bin/env bash
# Bad inputs of the change tools: the gate-level patch derivation, the spare
# assignment and the spare check of used spares. These tools made release
# 1.3's metal change on the routed top of release 1.2, and the layouts built
# from the sources now carry that change in their RTL, so this script runs
# outside CI. It needs the placed shard (make place LEVEL=borax_shard).
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CHECKS_BUILD:-build/checks}/eco_cases
rm -rf "$work"
mkdir -p "$work"
missed=0
spare_def=build/borax_shard/place/borax_shard.def
[[ -f $spare_def ]] || { echo "no $spare_def"; echo "BAD ECO INPUTS FAIL"; exit 1; }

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
spare_kinds=$(sed -n 's/^SPARE_KINDS := //p' eco/metal_eco.mk)
[[ -n $spare_kinds ]] || { echo "no SPARE_KINDS in eco/metal_eco.mk"; echo "BAD ECO INPUTS FAIL"; exit 1; }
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
  || { echo "no connected spares in $work/metal_connected.def"; echo "BAD ECO INPUTS FAIL"; exit 1; }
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
  echo "BAD ECO INPUTS FAIL: $missed checks passed a bad input"
  exit 1
fi
echo "BAD ECO INPUTS PASS: every check failed on its bad input"
