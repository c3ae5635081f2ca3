#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : the full-capacity job on the top-level testbench
# ---------------------------------------------------------------------------
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/full_job}
seed=${FULL_JOB_SEED:-12}
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow scripts folder}"
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"
rm -f "$build/run.log" "$build/figures.txt"

# Sources as the sign-off bench takes them
cd "$root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The kit's macro models OR each write into the old word, so the bench's own
# models stand in for them. The clock gate cell comes from the kit.
verilator --binary --timing --assert -j 4 \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module oruro_pgo_tb -Mdir "$build/obj" -Itb \
  tb/pgo_tb_sram.sv "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  $rtl $bench > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

"$build/obj/Voruro_pgo_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
  +test=capacity +seed=$seed +period_ns=0.833 > "$build/run.log" 2>&1 || true

grep '^FIGURE ' "$build/run.log" > "$build/figures.txt" || true
grep -E 'UPD_COUNT|BENCH|^FIGURE' "$build/run.log" || true

# The job passes on BENCH PASS alone, with no failure, error or assertion.
if grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$build/run.log" || ! grep -qx 'BENCH PASS' "$build/run.log"; then
  echo "full job: FAILED, see $build/run.log"
  exit 1
fi
for figure in fma_lanes update_interval_cycles cycles; do
  grep -q "^FIGURE $figure " "$build/figures.txt" || { echo "full job: no FIGURE $figure"; exit 1; }
done
echo "full job: passed"
