#!/usr/bin/env bash
set -u

work=$1
synthesized=$2
cases=tests/cases/size
passed=0
failed=0
rm -rf "${work:?}"
mkdir -p "$work"

# UNIT_CELLS_KIT holds the --lef and --liberty options of the kit
run() {
  local name=$1
  shift
  # shellcheck disable=SC2086
  "$PYTHON_EXE" scripts/unit_cells.py $UNIT_CELLS_KIT "$@" \
    --csv "$work/$name.csv" --text "$work/$name.txt" > "$work/$name.log" 2>&1
}

pass() {
  echo "ok $1: $2"
  passed=$((passed + 1))
}

miss() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# a case passes when the script refuses it with the expected line
expect_refusal() {
  local name=$1
  local expected=$2
  shift 2
  if run "$name" "$@"; then
    miss "$name" "the script accepted it"
  elif ! grep -q -- "$expected" "$work/$name.log"; then
    miss "$name" "no line with '$expected' in $work/$name.log"
  else
    pass "$name" "$(grep -m 1 -- "$expected" "$work/$name.log")"
  fi
}

registers_renamed() {
  awk '$2 ~ /^\\.*\$_/ { $2 = "_9" NR "_" } { print }' "$1"
}

# the small netlist, every cell where the rule puts it
mkdir -p "$work/small"
if ! run small --netlist "small=$cases/small.v" --def "small=$cases/small.def" --cells-dir "$work/small"; then
  miss small "refused: $(tail -n 1 "$work/small.log")"
elif ! diff <(cut -d, -f1,3 "$work/small/small_cells.csv" | tail -n +2) <(tail -n +2 "$cases/small_expected.csv") \
    > "$work/small.diff"; then
  miss small "rows differ from $cases/small_expected.csv, see $work/small.diff"
elif ! grep -q '^standard cells,24,' "$work/small.csv" || ! grep -q '^all cells,25,' "$work/small.csv" \
    || ! grep -q '^tap cells in the layout only,1,' "$work/small.csv"; then
  miss small "totals or the layout's tap row are wrong in $work/small.csv"
else
  pass small "25 cells in their expected rows, 24 standard cells, 1 tap cell from the layout"
fi

# bad inputs
registers_renamed "$cases/small.v" > "$work/stripped.v"
expect_refusal stripped "has a clock pin but no hierarchical name" --netlist "small=$work/stripped.v"

sed 's/u_estimator\.u_solver\./u_estimator.u_pivot./' "$cases/small.v" > "$work/unknown_unit.v"
expect_refusal unknown_unit "no unit of the map matches this name" --netlist "small=$work/unknown_unit.v"

sed 's/\bout_valid\b/out_strobe/g' "$cases/small.v" > "$work/unknown_port.v"
expect_refusal unknown_port "output port out_strobe has no unit in the port map" --netlist "small=$work/unknown_port.v"

sed 's/AND2x2_ASAP7_75t_L/AND2x2_ASAP7_75t_Q/' "$cases/small.v" > "$work/unknown_master.v"
expect_refusal unknown_master "AND2x2_ASAP7_75t_Q, which no LEF given defines" --netlist "small=$work/unknown_master.v"

sed 's/\bhold1\b/_000099_/' "$cases/small.v" > "$work/unmarked.v"
expect_refusal unmarked "not in synthesized and have no layout name" \
  --netlist "synthesized=$cases/small.v" --netlist "placed=$work/unmarked.v" --names-from synthesized

sed 's/^END COMPONENTS/    - _000098_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\nEND COMPONENTS/; s/^COMPONENTS 27/COMPONENTS 28/' \
  "$cases/small.def" > "$work/extra_cell.def"
expect_refusal extra_cell "component '_000098_' (INVx1_ASAP7_75t_L) is not in" \
  --netlist "small=$cases/small.v" --def "small=$work/extra_cell.def"

{ cat "$cases/small.v"; echo "module spare(); endmodule"; } > "$work/two_modules.v"
expect_refusal two_modules "a second module" --netlist "small=$work/two_modules.v"

expect_refusal missing_file "cannot read" --netlist "small=$work/absent.v"

# the macro's clock pin is only in its Liberty
UNIT_CELLS_KIT=$(echo "$UNIT_CELLS_KIT" | sed -E 's/--liberty +[^ ]+//g') \
  expect_refusal no_liberty "has no clock pin in the LEF or Liberty given" --netlist "small=$cases/small.v"

# the solver's parts of a small netlist, every cell where the rule puts it
mkdir -p "$work/parts"
if ! run parts --netlist "parts=$cases/solver_parts.v" --parts solver --cells-dir "$work/parts"; then
  miss parts "refused: $(tail -n 1 "$work/parts.log")"
elif ! diff <(cut -d, -f1,3- "$work/parts/parts_parts.csv" | tr -d '\r') "$cases/solver_parts_expected.csv" \
    > "$work/parts.diff"; then
  miss parts "parts differ from $cases/solver_parts_expected.csv, see $work/parts.diff"
elif ! grep -q '^"solver, sum of parts",23,11,' "$work/parts.csv" || ! grep -q '^solver in the unit table,23,' "$work/parts.csv"; then
  miss parts "the sum of the parts or the unit's row is wrong in $work/parts.csv"
else
  pass parts "23 cells of the solver in their expected parts, the sum equal to the unit's row"
fi

sed 's/u_solver\.op\[0\]/u_solver.spare[0]/' "$cases/solver_parts.v" > "$work/unknown_part.v"
expect_refusal unknown_part "no part of the solver map matches this name" \
  --netlist "parts=$work/unknown_part.v" --parts solver

expect_refusal unknown_part_map "no part map for unit 'corrector'" --netlist "parts=$cases/solver_parts.v" --parts corrector

# the design's own netlist with its register names stripped
if [ ! -s "$synthesized" ]; then
  miss synthesized_stripped "$synthesized is missing, make synth writes it"
else
  registers_renamed "$synthesized" > "$work/synthesized_stripped.v"
  expect_refusal synthesized_stripped "has a clock pin but no hierarchical name" \
    --netlist "synthesized=$work/synthesized_stripped.v"
  sed 's/u_solver\.pending\[/u_solver.waiting[/' "$synthesized" > "$work/synthesized_renamed.v"
  expect_refusal synthesized_unknown_part "no part of the solver map matches this name" \
    --netlist "synthesized=$work/synthesized_renamed.v" --parts solver
fi

echo "unit cells: $passed passed, $failed failed"
test "$failed" -eq 0
