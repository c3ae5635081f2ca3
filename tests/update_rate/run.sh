#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : update rate jobs at the built and at six lanes
# ---------------------------------------------------------------------------
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/update_rate}
jobs=${JOBS:-4}
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow scripts folder}"
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"
rm -f "$build"/run_*.log "$build"/build_*.log

# Sources as the sign-off bench takes them; RTL_FILES can name another RTL list
cd "$root"
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# One bench with the design's own parameters and one at six lanes
compile() {
  name=$1
  shift
  verilator --binary --timing --assert -j "$jobs" \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module oruro_pgo_tb -Mdir "$build/$name" -Itb "$@" \
    tb/pgo_tb_sram.sv "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    $rtl $bench > "$build/build_$name.log" 2>&1 || { tail -n 20 "$build/build_$name.log"; exit 1; }
}
compile built
compile lanes6 +define+DESIGN_LANES=6

# bench, case and timing of each job
cat > "$build/runs.txt" << EOF
built rate_p24 +seed=21
built rate_p26 +seed=22 +ready_percent=60 +valid_percent=70
lanes6 rate6_p10 +seed=23
lanes6 rate6_p12 +seed=24 +ready_percent=60 +valid_percent=70 +latency_max=40
lanes6 rate6_p14 +seed=25
EOF

while read -r name case args; do
  echo "$build/$name/Voruro_pgo_tb +verilator+seed+1 +test=rate +case=$case $args +period_ns=0.833 > $build/run_$case.log 2>&1"
done < "$build/runs.txt" | xargs -P "$jobs" -I{} sh -c '{} || true'

# A job passes on BENCH PASS alone, with no failure, error, assertion or FIGURE line.
failed=0
while read -r name case args; do
  log=$build/run_$case.log
  grep -h -o "$case: N [0-9].*" "$log" || true
  if grep -q -E 'BENCH FAIL|%Error|Assertion failed|^FIGURE ' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    echo "update rate: FAILED $case on the $name bench"
    grep -m 1 -E 'BENCH FAIL|%Error|^FIGURE ' "$log" || true
    failed=$((failed + 1))
  else
    echo "update rate: passed $case on the $name bench"
  fi
done < "$build/runs.txt"
test "$failed" -eq 0
