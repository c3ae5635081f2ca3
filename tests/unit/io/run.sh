#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : build and run the AXI, ring and CSR unit tests
# ---------------------------------------------------------------------------

set -u

HERE="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
ROOT="$(cd "$HERE/../../.." && pwd)"
BUILD="${IO_BUILD:-$ROOT/build/io}"
SEED="${IO_SEED:-1}"
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow scripts folder}"
KIT_CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$BUILD"

RTL_AXI=("$ROOT/rtl/pgo_axi.v" "$ROOT/rtl/pgo_clock_gate.v" "$KIT_CELLS")
RTL_RING=("$ROOT/rtl/pgo_ring_node.v" "$ROOT/rtl/pgo_csr.v" "$ROOT/rtl/pgo_sync.v")

passed=0
failed=0
broken=0

# Adds the counts of the last "N passed, M failed" line of a log. A run that
# ends with no such line, or exits non-zero with no failed case, counts as one
# failure.
tally() {
  local log="$1"
  local status="$2"
  local line
  line="$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)"
  if [ -z "$line" ]; then
    echo "no result line in $log"
    broken=$((broken + 1))
    return
  fi
  echo "$(basename "$log" .log): $line"
  local good bad
  good="$(echo "$line" | grep -oE '[0-9]+ passed' | cut -d' ' -f1)"
  bad="$(echo "$line" | grep -oE '[0-9]+ failed' | cut -d' ' -f1)"
  passed=$((passed + good))
  failed=$((failed + bad))
  if [ "$status" -ne 0 ] && [ "$bad" -eq 0 ]; then
    echo "exit status $status in $log"
    broken=$((broken + 1))
  fi
}

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------

run_verilator() {
  local top="$1"
  shift
  local dir="$BUILD/verilator/$top"
  if ! verilator --binary --timing --assert -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
         --timescale 1ns/1ps --top-module "$top" -Mdir "$dir" -o sim \
         "$HERE/$top.sv" "$@" > "$dir.build.log" 2>&1; then
    echo "verilator build of $top failed, see $dir.build.log"
    broken=$((broken + 1))
    return
  fi
  "$dir/sim" "+seed=$SEED" > "$dir.log" 2>&1
  tally "$dir.log" $?
}

mkdir -p "$BUILD/verilator"
run_verilator tb_axi "${RTL_AXI[@]}"
run_verilator tb_ring "${RTL_RING[@]}"

# ---------------------------------------------------------------------------
# Four-state simulator
# ---------------------------------------------------------------------------

# tools/simulators.sh defines four_state_sim TOP PLUSARG FILE...; a command of
# the same usage can be given in FOUR_STATE_SIM instead.
if [ -f "$ROOT/tools/simulators.sh" ]; then
  # shellcheck disable=SC1091
  source "$ROOT/tools/simulators.sh"
elif [ -n "${FOUR_STATE_SIM:-}" ]; then
  four_state_sim() { "$FOUR_STATE_SIM" "$@"; }
fi

if declare -F four_state_sim > /dev/null; then
  mkdir -p "$BUILD/four_state"
  (cd "$BUILD/four_state" && four_state_sim tb_axi "+seed=$SEED" "$HERE/tb_axi.sv" "${RTL_AXI[@]}") \
    > "$BUILD/four_state/tb_axi.log" 2>&1
  tally "$BUILD/four_state/tb_axi.log" $?
  (cd "$BUILD/four_state" && four_state_sim tb_ring "+seed=$SEED" "$HERE/tb_ring.sv" "${RTL_RING[@]}") \
    > "$BUILD/four_state/tb_ring.log" 2>&1
  tally "$BUILD/four_state/tb_ring.log" $?
else
  echo "four-state simulation not run: no simulator hook"
fi

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

failed=$((failed + broken))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
