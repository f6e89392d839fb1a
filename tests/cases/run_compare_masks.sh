#!/usr/bin/env bash
# Mask comparison on small layouts
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d "${TMPDIR:-/tmp}/compare_masks.XXXXXX")
failed=0
trap '[[ $failed -eq 0 ]] && rm -rf "$work"' EXIT

compare() {
  python3 scripts/compare_masks.py "$@"
}

pass() {
  echo "-- $1: pass"
}

miss() {
  echo "-- $1: FAIL, $2"
  failed=$((failed + 1))
}

# Run a comparison that must stop with its own message
expect_fail() {
  local name=$1 message=$2
  shift 2
  echo "== bad input: $name"
  if compare "$@" > "$work/$name.log" 2>&1; then
    miss "$name" "the comparison passed, but it must fail"
  elif grep -q Traceback "$work/$name.log" || ! grep -q "compare_masks: .*$message" "$work/$name.log"; then
    tail -n 3 "$work/$name.log"
    miss "$name" "no message '$message'"
  else
    tail -n 1 "$work/$name.log"
    pass "$name"
  fi
}

# Run a comparison that must finish, and keep its report
expect_run() {
  local name=$1
  shift
  echo "== $name"
  if ! compare "$@" "$work/$name.txt" > "$work/$name.log" 2>&1; then
    tail -n 3 "$work/$name.log"
    miss "$name" "the comparison failed"
    return 1
  fi
}

# Build a base layout with a cell placed inside a block placed twice, its
# copy with one M2 rectangle added in the block, and a copy under another top
python3 - "$work" <<'PYTHON' || { echo "cannot build the test layouts"; echo "COMPARE MASKS FAIL"; exit 1; }
import sys
import klayout.db as db

work = sys.argv[1]

def build(top_name):
    layout = db.Layout()
    layout.dbu = 0.00025
    gate, via0, metal1, metal1_pin = (layout.layer(7, 0), layout.layer(18, 0), layout.layer(19, 0),
                                      layout.layer(19, 251))
    metal2, via1, via2, metal3 = layout.layer(20, 0), layout.layer(21, 0), layout.layer(25, 0), layout.layer(30, 0)
    cell = layout.create_cell("leaf")
    cell.shapes(gate).insert(db.Box(400, 0, 480, 4320))
    cell.shapes(via0).insert(db.Box(300, 1000, 380, 1080))
    cell.shapes(metal1).insert(db.Box(240, 900, 440, 3400))
    cell.shapes(metal1_pin).insert(db.Text("A", db.Trans(340, 2000)))
    block = layout.create_cell("block")
    block.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0), db.Vector(1000, 0), db.Vector(0, 0), 4, 1))
    block.shapes(metal2).insert(db.Box(0, 1200, 4000, 1280))
    block.shapes(via1).insert(db.Box(300, 1200, 380, 1280))
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.R180, 12000, 10000)))
    top.shapes(metal3).insert(db.Box(300, 0, 380, 10000))
    top.shapes(via2).insert(db.Box(300, 1200, 380, 1280))
    return layout

build("chip").write(f"{work}/base.gds")
changed = db.Layout()
changed.read(f"{work}/base.gds")
changed.cell("block").shapes(changed.layer(20, 0)).insert(db.Box(0, 3000, 2000, 3080))
changed.write(f"{work}/change.gds")
build("other_chip").write(f"{work}/other_top.gds")
PYTHON
echo "layer notes" > "$work/notes.gds"
layers=8

# Inputs that stop the comparison
expect_fail text_named_gds "is not a GDS file" "$work/base.gds" "$work/notes.gds" "$work/bad.txt"
expect_fail missing_file "no file" "$work/none.gds" "$work/base.gds" "$work/bad.txt"
expect_fail other_top "top cells differ" "$work/base.gds" "$work/other_top.gds" "$work/bad.txt"
expect_fail no_such_top "no cell" "$work/base.gds" "$work/change.gds" "$work/bad.txt" --top missing_top
expect_fail unknown_layer "names no known layer" "$work/base.gds" "$work/change.gds" "$work/bad.txt" --expect-only M2,Q7

# A layout compared with itself
if expect_run self "$work/base.gds" "$work/base.gds"; then
  same=$(grep -cE '^[0-9]+/[0-9]+ .* same$' "$work/self.txt")
  if [[ $same -ne $layers ]] || ! grep -qx 'differing layers: none' "$work/self.txt"; then
    miss self "$same of $layers layers same, or a layer listed as differing"
  else
    pass self
  fi
fi

# One rectangle of 0.5 by 0.02 um added on M2 inside the block, which is
# placed twice, by hierarchy and flat. The flat run uses tiles smaller than
# the rectangle, so that an area counted twice at a tile border shows.
for mode in hierarchy flat; do
  options=()
  [[ $mode == flat ]] && options=(--flat --tile 0.2)
  if expect_run "edit_$mode" "$work/base.gds" "$work/change.gds" "${options[@]}"; then
    differs=$(grep -cE '^[0-9]+/[0-9]+ .* differs$' "$work/edit_$mode.txt")
    if [[ $differs -ne 1 ]] || ! grep -qE '^20/0 +M2 drawing .* 0\.02 +0 +[a-z]+ +differs$' "$work/edit_$mode.txt" \
        || ! grep -qx 'differing layers: 20/0 (M2 drawing)' "$work/edit_$mode.txt"; then
      grep -E 'differ' "$work/edit_$mode.txt"
      miss "edit_$mode" "M2 is not the one differing layer"
    else
      pass "edit_$mode"
    fi
  fi
done

# The same edit against the layers that may change
if expect_run expect_metal "$work/base.gds" "$work/change.gds" --expect-only 'M2,V1'; then
  pass expect_metal
fi
expect_fail expect_other "layers outside M3,V1 differ: 20/0" "$work/base.gds" "$work/change.gds" "$work/expect_other.txt" \
  --expect-only M3,V1

if [[ $failed -ne 0 ]]; then
  echo "COMPARE MASKS FAIL: $failed checks failed, logs in $work"
  exit 1
fi
echo "COMPARE MASKS PASS: every check gave the expected result"
