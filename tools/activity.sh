#!/usr/bin/env bash
# =============================================================================
# activity.sh : SAIF of one bench test on a gate netlist
# =============================================================================
#
# activity.sh NETLIST FOLDER
#
# ACTIVITY_BENCH (files), ACTIVITY_MODELS (SRAM and clock gate models),
# ACTIVITY_ARGUMENTS (plusargs of the test), ACTIVITY_END_NS and
# ACTIVITY_THREADS come from the Makefile. FOLDER gets the build, the run's
# log and activity.saif, whose scope is xte_tb/dut.

set -euo pipefail

POPPY=${POPPY:-poppy}
netlist=$(realpath "$1")
folder=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/obj" "$folder/activity.saif" "$folder/run.log"

# -----------------------------------------------------------------------------
# Dump window
# -----------------------------------------------------------------------------

# The run ends at the window's end, so the SAIF holds exactly that window
cat > "$folder/window.sv" <<EOF
module activity_window;
  initial begin
    \$dumpfile("$folder/activity.saif");
    \$dumpvars(0, xte_tb.dut);
    #${ACTIVITY_END_NS};
    \$display("ACTIVITY END %0t", \$time);
    \$finish;
  end
endmodule
EOF

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The kit's cell models set 1ns/10ps, which would round the bench's half
# period, so they come last and every file before them keeps 1ns/1ps
$POPPY verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --trace-saif --trace-underscore --Mdir "$folder/obj" -o activity \
  -j "$ACTIVITY_THREADS" --build-jobs "$ACTIVITY_THREADS" \
  $ACTIVITY_BENCH "$folder/window.sv" "$netlist" $ACTIVITY_MODELS \
  "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" \
  > "$folder/build.log" 2>&1 || { tail -30 "$folder/build.log"; exit 1; }

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

start=$(date +%s)
status=0
# shellcheck disable=SC2086
"$folder/obj/activity" $ACTIVITY_ARGUMENTS > "$folder/run.log" 2>&1 || status=$?
echo "activity: run of $(( $(date +%s) - start )) s, log $folder/run.log"

# The bench is cut off at the window's end, so it gives no verdict: an error
# before then, or a run that ended early, fails
if [[ $status != 0 ]] || grep -qE 'ERROR|BENCH FAIL|^%Error' "$folder/run.log" \
   || ! grep -q "^ACTIVITY END $(( ACTIVITY_END_NS * 1000 ))\$" "$folder/run.log"; then
  tail -20 "$folder/run.log"
  echo "activity: the run failed or ended before ${ACTIVITY_END_NS} ns"
  exit 1
fi
test -s "$folder/activity.saif"
echo "activity: $folder/activity.saif"
