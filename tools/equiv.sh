#!/usr/bin/env bash
# the netlist against the rtl with scan held off; EQUIV_DIR must not sit behind a
# symbolic link, and the checker reads its inputs from folders below it
set -euo pipefail

: "${EQUIV_DIR:?}" "${EQUIV_TOP:?}" "${EQUIV_RTL:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${EQUIV_CLOCKS:?}"
threads=${EQUIV_THREADS:-8}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for flavor in LVT SLVT; do
  for group in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
               OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib \
               SIMPLE_${flavor}_SS_nldm_211120.lib.gz; do
    liberty+=("$libs/asap7sc7p5t_$group")
  done
done
liberty+=("$libs/fakeram_256x64.lib")

work=$(realpath "$EQUIV_DIR")
rtl=()
for file in $EQUIV_RTL; do rtl+=("$(realpath "$file")"); done
cd "$work"
mkdir -p golden candidate hints

# reference from the rtl, without the scan outputs that the chains drive
lib_args=()
for file in "${liberty[@]}"; do lib_args+=(--lib "$file"); done
gatesyn ref --top "$EQUIV_TOP" "${lib_args[@]}" --remove-port scan_out \
  --findings golden/findings.txt -o golden/ref.v "${rtl[@]}" > golden/ref.log 2>&1

# the candidate keeps its scan outputs as inner wires
perl -0pe 's/(module\s+\S+\s*\((?:[^;]*?))\s*\bscan_out\s*,/$1/s; s/,\s*\bscan_out\s*\)\s*;/);/; s/^(\s*)output\s+(\[12:0\]\s+)?scan_out;/$1wire $2scan_out;/m' \
  "$EQUIV_NETLIST" > candidate/netlist.v
cp -r "$EQUIV_STAGES" hints/stages

quote() { printf "'%s'" "$1"; }
list() { local out=""; for item in "$@"; do out+="${out:+, }$(quote "$item")"; done; printf '[%s]' "$out"; }

cat > job.yaml <<EOF
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['candidate/netlist.v', 'golden/ref.v.boxes']
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: $(list "${liberty[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $EQUIV_CLOCKS)
control_rule: off
constants: {scan_en: 0}
hints: ['hints/stages']
threads: $threads
budget_wall_s: ${EQUIV_WALL:-1200}
report_json: report.json
log_file: equiv.log
EOF

eqcheck --config job.yaml
