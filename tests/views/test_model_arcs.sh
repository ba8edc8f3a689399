#!/usr/bin/env bash
set -u

views=$1
top=$2
work=$3
tolerance=${ARCS_TOLERANCE_PS:-5}
mode=func
corner=SS
model="$views/${top}_${corner}.lib"
failed=0
rm -rf "${work:?}"
mkdir -p "$work"

wrapper() {
  "$PYTHON_EXE" scripts/compare_model_arcs.py wrapper --netlist "$views/$top.v" --top "$top" \
    --model "$1" --wrapper-top "${top}_boundary" --out "$work/${top}_boundary.v"
}

# one timer session on the views, or on a copy of the model
session() {
  ARCS_SESSION=$1 ARCS_MODEL=$2 ARCS_TABLE=$3 ARCS_CORNER=$corner ARCS_SDC="constraints/${top}_$mode.sdc" \
    ARCS_TOP=$top ARCS_NETLIST="$views/$top.v" ARCS_SPEF="$views/${top}_$corner.spef" ARCS_LEF="$views/$top.lef" \
    ARCS_WRAPPER="$work/${top}_boundary.v" ARCS_WRAPPER_TOP="${top}_boundary" SCAN_EN_FREE=0 \
    $PNR_RUN flow/views_arcs.tcl > "${3%.txt}.log" 2>&1
}

compare() {
  "$PYTHON_EXE" scripts/compare_model_arcs.py compare --mode $mode --corner $corner --tolerance "$tolerance" \
    --layout "$1" --model "$2" --netlist "$views/$top.v" --top "$top" > "$3" 2>&1
}

# a case passes when the comparison refuses it with the expected line
expect_refusal() {
  if [ "$2" -eq 0 ]; then
    echo "FAIL $1: the check accepted it"
    failed=1
  elif ! grep -q -- "$3" "$work/$1.log"; then
    echo "FAIL $1: no line with '$3' in $work/$1.log"
    failed=1
  else
    echo "ok $1: $(grep -m 1 -- "$3" "$work/$1.log")"
  fi
}

# the timing model of a copy, compared with the layout
refuse_model() {
  local status=1
  if session model "$work/$1.lib" "$work/$1.txt"; then
    compare "$work/layout.txt" "$work/$1.txt" "$work/$1.log"
    status=$?
  else
    echo "session failed, see $work/$1.log" > "$work/$1.log"
  fi
  expect_refusal "$1" "$status" "$2"
}

# the views as written
if ! wrapper "$model" > "$work/wrapper.log" 2>&1; then
  echo "FAIL wrapper: $(tail -n 1 "$work/wrapper.log")"
  exit 1
fi
if ! session layout "$model" "$work/layout.txt" || ! session model "$model" "$work/good.txt"; then
  echo "FAIL good: a session failed, see $work/layout.log and $work/good.log"
  exit 1
fi
if compare "$work/layout.txt" "$work/good.txt" "$work/good.log"; then
  echo "ok good: $(grep 'arcs compared' "$work/good.log")"
else
  echo "FAIL good: the check refused the model as written, see $work/good.log"
  failed=1
fi

# the setup arc of tx_valid 20 ps shorter, rise and fall alike, so the model is optimistic there
awk '/^    pin\("tx_valid"\)/ { in_pin = 1 }
     in_pin && /timing_type : setup_rising;/ { in_arc = 1 }
     in_arc && /^ *(values\(|")/ {
       rest = $0; line = ""
       while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
         line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) - 20)
         rest = substr(rest, RSTART + RLENGTH)
       }
       $0 = line rest; edited++
     }
     in_arc && /^      }$/ { in_arc = 0; in_pin = 0 }
     { print }
     END { exit edited == 0 }' "$model" > "$work/moved_arc.lib" || echo "FAIL moved_arc: no table edited"
refuse_model moved_arc "tx_valid setup (core_clk rise): model +"

# the hold check of rx_data0[0] on the falling edge left out
awk '/^    pin\("rx_data0\[0\]"\)/ { in_pin = 1 }
     in_pin && /^      timing\(\) \{/ { held = $0; holding = 1; next }
     holding { held = held "\n" $0 }
     holding && /^      }$/ {
       holding = 0
       if (held ~ /timing_type : hold_falling;/) { dropped++ } else { print held }
       next
     }
     holding { next }
     /^    }$/ { in_pin = 0 }
     { print }
     END { exit dropped != 1 }' "$model" > "$work/missing_arc.lib" || echo "FAIL missing_arc: no arc left out"
refuse_model missing_arc "rx_data0\[0\] hold (rx_fclk0 fall): in the layout"

# a model without the pin out_valid, which the wrapper must refuse
awk '/^    pin\("out_valid"\)/ { skip = 1 } !skip { print } skip && /^    }$/ { skip = 0 }' "$model" > "$work/missing_pin.lib"
wrapper "$work/missing_pin.lib" > "$work/missing_pin.log" 2>&1
expect_refusal missing_pin $? "such as out_valid"

# a model session that stopped before its end line
head -n -1 "$work/good.txt" > "$work/truncated.txt"
compare "$work/layout.txt" "$work/truncated.txt" "$work/truncated.log"
expect_refusal truncated $? "ends early"

# tx_valid without arcs in both sessions, as if it were held, and not listed
for side in layout good; do
  awk '$1 == "arc" && $2 == "tx_valid" { next }
       $1 == "arc" { arcs++ }
       $1 == "end" { $4 = arcs }
       { print }' "$work/$side.txt" > "$work/unlisted_$side.txt"
done
compare "$work/unlisted_layout.txt" "$work/unlisted_good.txt" "$work/unlisted.log"
expect_refusal unlisted $? "tx_valid: no arcs in either session, and not listed"

if [ "$failed" -ne 0 ]; then
  echo "model arcs test: FAIL"
  exit 1
fi
echo "model arcs test: PASS"
