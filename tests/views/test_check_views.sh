#!/usr/bin/env bash
set -u

views=$1
layout=$2
work=$3
top=wasaga_iqc
failed=0
mkdir -p "$work"

# links to the good views, less the one file that a case replaces
copy_views() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    if [ -f "$file" ]; then ln -s "$(realpath "$file")" "$work/$1/"; fi
  done
  rm -f "$work/$1/$2"
}

run_check() {
  "$PYTHON_EXE" scripts/check_views.py --views "$1" --top "$top" --def "$layout" > "$2" 2>&1
}

# a case passes when the check refuses its copy with the expected line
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

# the good views
if run_check "$views" "$work/good.log"; then
  echo "ok good: $(tail -n 1 "$work/good.log")"
else
  echo "FAIL good: the check refused the views as built, see $work/good.log"
  failed=1
fi

# a fast model written with both corners loaded, by the open timer from the
# DEF, because the router's model stays true with both loaded
copy_views both_corners "${top}_FF.lib"
if VIEW_DEF="$layout" VIEW_SPEF="$views/${top}_SS.spef" VIEW_LIB="$work/both_corners/${top}_FF.lib" \
   openroad -no_init -no_splash -exit -threads "$VIEW_THREADS" tests/views/both_corners.tcl \
   > "$work/both_corners_session.log" 2>&1 && [ -s "$work/both_corners/${top}_FF.lib" ]; then
  expect_refusal both_corners "ps at FF and"
else
  echo "FAIL both_corners: no model written, see $work/both_corners_session.log"
  failed=1
fi

# the slow model under the fast corner's name and conditions
copy_views slow_as_fast "${top}_FF.lib"
sed -e "s/library (${top}_SS)/library (${top}_FF)/" -e 's/nom_temperature : 100.0;/nom_temperature : 0.0;/' \
  -e 's/nom_voltage : 0.63;/nom_voltage : 0.77;/' "$views/${top}_SS.lib" > "$work/slow_as_fast/${top}_FF.lib"
expect_refusal slow_as_fast "ps at FF and"

# the same for the shift mode's models
copy_views shift_slow_as_fast "${top}_shift_FF.lib"
sed -e "s/library (${top}_shift_SS)/library (${top}_shift_FF)/" -e 's/nom_temperature : 100.0;/nom_temperature : 0.0;/' \
  -e 's/nom_voltage : 0.63;/nom_voltage : 0.77;/' "$views/${top}_shift_SS.lib" > "$work/shift_slow_as_fast/${top}_shift_FF.lib"
expect_refusal shift_slow_as_fast "shift liberty: .* ps at FF and"

copy_views fast_conditions "${top}_FF.lib"
sed 's/nom_temperature : 0.0;/nom_temperature : 25.0;/' "$views/${top}_FF.lib" > "$work/fast_conditions/${top}_FF.lib"
expect_refusal fast_conditions "FF liberty: nom_temperature is 25.0"

copy_views lib_direction "${top}_SS.lib"
awk '/pin\("tx_valid"\)/ { found = 1 } found && /direction : input/ { sub(/input/, "output"); found = 0 } { print }' \
  "$views/${top}_SS.lib" > "$work/lib_direction/${top}_SS.lib"
expect_refusal lib_direction "SS liberty: pin tx_valid is output"

copy_views lef_pin "${top}.lef"
awk '/^  PIN out_valid$/ { skip = 1 } !skip { print } /^  END out_valid$/ { skip = 0 }' \
  "$views/${top}.lef" > "$work/lef_pin/${top}.lef"
expect_refusal lef_pin "lef: no pin out_valid"

copy_views lef_size "${top}.lef"
sed -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+/\1150.0/' "$views/${top}.lef" > "$work/lef_size/${top}.lef"
expect_refusal lef_size "lef: size"

copy_views spef_port "${top}_FF.spef"
grep -v '^\*P tx_valid I' "$views/${top}_FF.spef" > "$work/spef_port/${top}_FF.spef"
expect_refusal spef_port "FF spef: 1 ports without a net"

copy_views sdc_missing "${top}_shift_FF.sdc"
expect_refusal sdc_missing "shift FF sdc"

copy_views layout_source "${top}_func_layout.sdc"
cp "constraints/${top}_func.sdc" "$work/layout_source/${top}_func_layout.sdc"
expect_refusal layout_source "func layout sdc: it still sources a file"

copy_views pin_order "${top}_pins.csv"
grep -v ',scan_en,' "$views/${top}_pins.csv" > "$work/pin_order/${top}_pins.csv"
expect_refusal pin_order "pin order: 1 ports differ"

# the mode constraints, on the views and on bad copies of them
if ! tests/views/test_handoff_sdc.sh "$views" "$layout" "$work/handoff_sdc"; then
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "views test: FAIL"
  exit 1
fi
echo "views test: PASS"
