#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : testbench runs with the SRAM write check bound in
# ---------------------------------------------------------------------------
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/sram_writes}
jobs=${JOBS:-4}
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow scripts folder}"
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"
rm -f "$build"/run*.log

# Sources as the sign-off bench takes them; RTL_FILES can name another RTL list
cd "$root"
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$build/plusargs.txt"

# The sign-off bench may not reach inside the design, so the check is bound to
# the macros here and not in the testbench itself.
verilator --binary --timing -j "$jobs" \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module oruro_pgo_tb -Mdir "$build/obj" -Itb \
  tb/pgo_tb_sram.sv "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  $rtl $bench tests/sram_writes/sram_write_check.sv > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

# The ten runs of the bench
n=0
while read -r args; do
  n=$((n + 1))
  echo "$build/obj/Voruro_pgo_tb +verilator+seed+1 $args +period_ns=0.833 > $build/run$n.log 2>&1"
done < "$build/plusargs.txt" | xargs -P "$jobs" -I{} sh -c '{} || true'

# A run passes on BENCH PASS alone, with no failure, error or assertion.
failed=0
n=0
while read -r args; do
  n=$((n + 1))
  log=$build/run$n.log
  if grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    echo "sram writes: FAILED $args"
    grep -m 1 -E 'BENCH FAIL|%Error' "$log" || true
    failed=$((failed + 1))
  else
    echo "sram writes: passed $args"
  fi
done < "$build/plusargs.txt"
test "$failed" -eq 0
