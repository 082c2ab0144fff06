#!/usr/bin/env bash
# =============================================================================
# equiv.sh : eqcheck of an xte netlist against the RTL
# =============================================================================
#
# equiv.sh NETLIST FOLDER [HINTS]
#
# EQUIV_TOP, EQUIV_RTL (files), EQUIV_LANES (empty for the RTL's default),
# EQUIV_THREADS and EQUIV_WALL_S come from the Makefile. HINTS is the stages
# folder of the synthesis run that wrote NETLIST. EQUIV_MODE=replace frees
# the registers, for a reference that is itself a netlist, against a
# candidate whose spare flops have no partner.

set -euo pipefail

GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
netlist=$(realpath "$1")
folder=$2
hints=${3:+$(realpath "$3")}
root=$(pwd)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for size in 256x48 64x64 256x64; do
  libraries+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# -----------------------------------------------------------------------------
# Reference and candidate
# -----------------------------------------------------------------------------

# Scan outputs are driven only once the chains are stitched, so they are left
# out of the reference and out of a copy of the netlist
options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
if [[ -n ${EQUIV_LANES:-} ]]; then
  options+=(-G "LANES=$EQUIV_LANES")
fi
$GATESYN ref --top "$EQUIV_TOP" "${options[@]}" \
  --remove-port scan_out --findings "$folder/in/ref.findings" \
  -o "$folder/in/ref.v" $EQUIV_RTL
python3 "$root/tools/remove_ports.py" "$netlist" "$folder/in/$EQUIV_TOP.v" scan_out

hint_line=""
if [[ -n $hints ]]; then
  cp -r "$hints" "$folder/in/hints"
  hint_line="hints: ['in/hints']"
fi

# Registers pair one to one by name. Where the RTL leaves a value open (an x,
# an undriven net, a full_case), the netlist may take any value there, which
# eqcheck allows only with free registers.
claim="registers: paired"
golden_x=free
if [[ ${EQUIV_MODE:-} == replace ]] || grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
  claim="mode: replace"
  golden_x=dont_care
fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# Two related clocks, so the rule on pulses at clocks and resets is off
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$EQUIV_TOP.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${quoted%, }]
$claim
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'axi_clk']
constants: {scan_en: 0}
control_rule: off
$hint_line
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

cd "$folder"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
exit $status
