#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : update rate jobs at the built and at six lanes
# ---------------------------------------------------------------------------
# Two sets of jobs run on a bench built at the design's own lanes and on one
# built at six lanes:
#   - the five rate cases with AXI back-pressure, each at the lanes it was
#     shaped for, checked for the update rate limit;
#   - the five rate cases and the workload case at both lane counts with AXI
#     at full rate and a fixed latency, so that the job's timing repeats, each
#     checked for the rate limit and for JOB_CYCLES at most its figure in
#     reference.txt (the design whose stream walked the map only from the
#     start of a column's rounds, see reference.sh).
# REFERENCE=0 drops the JOB_CYCLES bound, as reference.sh does.
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/update_rate}
jobs=${JOBS:-4}
reference=${REFERENCE:-1}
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

# bench, case and timing of each job; a job named full_* runs at full AXI rate
full="+ready_percent=100 +valid_percent=100 +latency_max=4"
{
  cat << EOF2
built rate_p24 rate_p24 +seed=21
built rate_p26 rate_p26 +seed=22 +ready_percent=60 +valid_percent=70
lanes6 rate6_p10 rate6_p10 +seed=23
lanes6 rate6_p12 rate6_p12 +seed=24 +ready_percent=60 +valid_percent=70 +latency_max=40
lanes6 rate6_p14 rate6_p14 +seed=25
EOF2
  for name in built lanes6; do
    for case in rate_p24 rate_p26 rate6_p10 rate6_p12 rate6_p14 workload; do
      bound=""
      if [ "$reference" = 1 ]; then
        bound=$(awk -v b="$name" -v c="$case" '$1 == b && $2 == c { print $3 }' "$here/reference.txt")
        if [ -z "$bound" ]; then
          echo "update rate: reference.txt has no JOB_CYCLES figure for $case on the $name bench" >&2
          exit 1
        fi
        bound="+job_cycles_max=$bound"
      fi
      echo "$name full_${name}_$case $case +seed=26 $full $bound"
    done
  done
} > "$build/runs.txt"

while read -r name job case args; do
  echo "$build/$name/Voruro_pgo_tb +verilator+seed+1 +test=rate +case=$case $args +period_ns=0.833 > $build/run_$job.log 2>&1"
done < "$build/runs.txt" | xargs -P "$jobs" -I{} sh -c '{} || true'

# A job passes on BENCH PASS alone, with no failure, error, assertion or FIGURE line.
failed=0
while read -r name job case args; do
  log=$build/run_$job.log
  grep -h -o "$case: N [0-9].*" "$log" | sed "s/^/$name /" || true
  if grep -q -E 'BENCH FAIL|%Error|Assertion failed|^FIGURE ' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    echo "update rate: FAILED $job on the $name bench"
    grep -m 1 -E 'BENCH FAIL|%Error|^FIGURE ' "$log" || true
    failed=$((failed + 1))
  else
    echo "update rate: passed $job on the $name bench"
  fi
done < "$build/runs.txt"
test "$failed" -eq 0
