#!/usr/bin/env bash
# Equivalence proof for bit 9 of the span ends in the sequencer's hazard check
#
# Usage: scripts/hazard_equiv.sh WORK
# Run from the repository root.
set -uo pipefail

work=${1:?work folder}
design=${DESIGN_JSON:-design.json}
rtl=rtl/ipr_tu_sequencer.sv

fail() {
  echo "hazard-equiv: $*"
  echo "HAZARD EQUIV FAIL"
  exit 1
}

for tool in yosys jq; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work"

# Sources, with the cell and RAM models as black boxes
mapfile -t files < <(jq -r '.files[]' "$design")
models="tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v"

# Lines of the row and column span ends
row_line=$(grep -n "row_first + 12'(entry_n) - 12'sd1" "$rtl" | cut -d: -f1)
column_line=$(grep -n "column_first + 12'(entry_n) - 12'sd1" "$rtl" | cut -d: -f1)
[ -n "$row_line" ] && [ -n "$column_line" ] || fail "no span end found in $rtl"

cat > "$work/read.ys" <<EOF
read_verilog -lib $models
read_slang ${files[*]} --top ipr_tu_sequencer
hierarchy -top ipr_tu_sequencer
proc
opt_clean
flatten
EOF

# One subtraction per table entry and term
yosys -q -p "script $work/read.ys; tee -q -o $work/cells.txt select -list a:src=*ipr_tu_sequencer.sv:$row_line.* a:src=*ipr_tu_sequencer.sv:$column_line.* %u t:\$sub %i" \
  > "$work/cells.log" 2>&1 || fail "yosys could not read the RTL (see $work/cells.log)"
mapfile -t cells < <(sed -n 's/^ipr_tu_sequencer\///p' "$work/cells.txt")
[ "${#cells[@]}" -eq 16 ] || fail "found ${#cells[@]} span ends, expected 16 (see $work/cells.txt)"

# $1 case, $2 mutate mode, then the cells to mutate
prove() {
  local name=$1 mode=$2
  shift 2
  {
    cat "$work/read.ys"
    echo "rename ipr_tu_sequencer gold"
    echo "copy gold gate"
    for cell in "$@"; do
      echo "mutate -mode $mode -module gate -cell $cell -port \\A -portbit 9"
    done
    echo "opt_clean"
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple"
    echo "equiv_status -assert"
  } > "$work/$name.ys"
  timeout 900 yosys -p "script $work/$name.ys" > "$work/$name.log" 2>&1
}

# Every register is a free input of the proof, so it holds for any state,
# reachable or not. Each subtraction feeds only its own entry's hazard bit.
if prove stuck0 const0 "${cells[@]}"; then
  grep -E "are proven" "$work/stuck0.log"
  echo "hazard-equiv: bit 9 stuck at 0 in all ${#cells[@]} span ends leaves hazard_next unchanged"
else
  grep -E "Unproven|ERROR" "$work/stuck0.log"
  fail "bit 9 stuck at 0 changes the sequencer (see $work/stuck0.log)"
fi

# Stuck at 1 must be found, to show that the proof sees the bit
if prove stuck1 const1 "${cells[0]}"; then
  fail "bit 9 stuck at 1 was proved equivalent (see $work/stuck1.log)"
elif grep -q "Unproven.*hazard_next" "$work/stuck1.log"; then
  echo "hazard-equiv: bit 9 stuck at 1 in ${cells[0]} changes hazard_next, as it should"
else
  fail "the stuck-at-1 case failed for another reason (see $work/stuck1.log)"
fi

echo "HAZARD EQUIV PASS"
