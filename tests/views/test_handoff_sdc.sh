#!/usr/bin/env bash
set -u

views=$1
layout=$2
work=$3
constraints=${4:-$1}
top=wasaga_iqc
failed=0
mkdir -p "$work"

for run in func_SS func_FF shift_SS shift_FF; do
  if [ ! -s "$constraints/${top}_$run.sdc" ]; then
    echo "FAIL no $constraints/${top}_$run.sdc"
    echo "hand-off sdc test: FAIL"
    exit 1
  fi
done

# links to the views, with the mode constraints taken from their own folder,
# less the one file that a case replaces
copy_views() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    if [ -f "$file" ]; then ln -s "$(realpath "$file")" "$work/$1/"; fi
  done
  for run in func_SS func_FF shift_SS shift_FF; do
    ln -sf "$(realpath "$constraints/${top}_$run.sdc")" "$work/$1/${top}_$run.sdc"
  done
  rm -f "$work/$1/$2"
}

# the file less the comment block right above the first line that matches
strip_reason() {
  awk -v pattern="$1" '
    { lines[NR] = $0 }
    !found && $0 ~ pattern { found = NR }
    END {
      first = found
      while (first > 1 && lines[first - 1] ~ /^[ \t]*#/) first--
      for (line = 1; line <= NR; line++) if (!found || line < first || line >= found) print lines[line]
    }' "$2"
}

run_check() {
  "$PYTHON_EXE" scripts/check_views.py --views "$1" --top "$top" --def "$layout" > "$2" 2>&1
}

expect_refusal() {
  if run_check "$work/$1" "$work/$1.log"; then
    echo "FAIL $1: the check accepted it"
    failed=1
  elif ! grep -q -- "$2" "$work/$1.log"; then
    echo "FAIL $1: no line with '$2' in $work/$1.log"
    failed=1
  else
    echo "ok $1: $(grep -m 1 -- "$2" "$work/$1.log")"
  fi
}

copy_views good none
if run_check "$work/good" "$work/good.log"; then
  echo "ok good: $(tail -n 1 "$work/good.log")"
else
  echo "FAIL good: the check refused the views with these constraints, see $work/good.log"
  failed=1
fi

copy_views sources_file "${top}_func_SS.sdc"
sed '2a source wasaga_iqc_procedures.tcl' "$constraints/${top}_func_SS.sdc" > "$work/sources_file/${top}_func_SS.sdc"
expect_refusal sources_file "func SS sdc: it sources a file (line 3)"

copy_views exception_reason "${top}_func_FF.sdc"
strip_reason '^set_false_path' "$constraints/${top}_func_FF.sdc" > "$work/exception_reason/${top}_func_FF.sdc"
expect_refusal exception_reason "func FF sdc: set_false_path on line [0-9]* has no reason"

copy_views case_reason "${top}_shift_SS.sdc"
strip_reason '^set_case_analysis' "$constraints/${top}_shift_SS.sdc" > "$work/case_reason/${top}_shift_SS.sdc"
expect_refusal case_reason "shift SS sdc: set_case_analysis on line [0-9]* has no reason"

copy_views budget_reason "${top}_shift_FF.sdc"
strip_reason '^set ctl_outside' "$constraints/${top}_shift_FF.sdc" > "$work/budget_reason/${top}_shift_FF.sdc"
expect_refusal budget_reason "shift FF sdc: set_input_delay on line [0-9]* has no reason"

# the source constraints as they were copied before
copy_views source_copy "${top}_func_SS.sdc"
cp constraints/${top}_func.sdc "$work/source_copy/${top}_func_SS.sdc"
expect_refusal source_copy "func SS sdc: it reads the environment"
expect_refusal source_copy "func SS sdc: it asks for the mean clock arrival"

if [ "$failed" -ne 0 ]; then
  echo "hand-off sdc test: FAIL"
  exit 1
fi
echo "hand-off sdc test: PASS"
