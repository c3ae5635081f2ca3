#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : build and run the FP unit tests
# ---------------------------------------------------------------------------

set -u

HERE="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
ROOT="$(cd "$HERE/../../.." && pwd)"
BUILD="${FP_BUILD:-$ROOT/build/fp}"
VECTORS="${FP_VECTORS:-$BUILD/vectors}"
SEED="${FP_SEED:-1}"
mkdir -p "$BUILD"

RTL_LANE=("$HERE/icg_model.v" "$ROOT/rtl/pgo_clock_gate.v" "$ROOT/rtl/pgo_fma_lane.v")
RTL_PIVOT=("${RTL_LANE[@]}" "$ROOT/rtl/pgo_pivot.v")

passed=0
failed=0
broken=0

# Adds the counts of the last "N passed, M failed" line of a log; a run that
# exits non-zero with no failed check counts as one failure.
tally() {
  local log="$1"
  local status="$2"
  local line
  line="$(grep -E '[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)"
  if [ -z "$line" ]; then
    echo "no result line in $log"
    broken=$((broken + 1))
    return
  fi
  echo "$line"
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
# Reference model
# ---------------------------------------------------------------------------

python3 -m pytest -q -p no:cacheprovider "$ROOT/model/test_fp32.py" > "$BUILD/pytest.log" 2>&1
model_status=$?
model_passed="$(grep -oE '[0-9]+ passed' "$BUILD/pytest.log" | tail -1 | cut -d' ' -f1)"
model_failed="$(grep -oE '[0-9]+ failed' "$BUILD/pytest.log" | tail -1 | cut -d' ' -f1)"
echo "model: ${model_passed:-0} passed, ${model_failed:-0} failed"
passed=$((passed + ${model_passed:-0}))
failed=$((failed + ${model_failed:-0}))
if [ "$model_status" -ne 0 ] && [ -z "$model_failed" ]; then
  broken=$((broken + 1))
fi

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------

# FP_VECTORS reruns a saved vector set instead of writing a new one
if [ -z "${FP_VECTORS:-}" ] && ! python3 "$HERE/gen_vectors.py" --out "$VECTORS" --seed "$SEED"; then
  echo "vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------

run_verilator() {
  local top="$1"
  local vectors="$2"
  shift 2
  local dir="$BUILD/verilator/$top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
         --top-module "$top" -Mdir "$dir" -o sim "$HERE/$top.v" "$@" > "$dir.build.log" 2>&1; then
    echo "verilator build of $top failed, see $dir.build.log"
    broken=$((broken + 1))
    return
  fi
  "$dir/sim" "+vectors=$vectors" > "$dir.run.log" 2>&1
  tally "$dir.run.log" $?
}

mkdir -p "$BUILD/verilator"
run_verilator tb_fma_lane "$VECTORS/fma.hex" "${RTL_LANE[@]}"
run_verilator tb_pivot "$VECTORS/pivot.hex" "${RTL_PIVOT[@]}"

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
  (cd "$BUILD/four_state" && four_state_sim tb_fma_lane "+vectors=$VECTORS/fma.hex" "$HERE/tb_fma_lane.v" "${RTL_LANE[@]}") \
    > "$BUILD/four_state/tb_fma_lane.log" 2>&1
  tally "$BUILD/four_state/tb_fma_lane.log" $?
  (cd "$BUILD/four_state" && four_state_sim tb_pivot "+vectors=$VECTORS/pivot.hex" "$HERE/tb_pivot.v" "${RTL_PIVOT[@]}") \
    > "$BUILD/four_state/tb_pivot.log" 2>&1
  tally "$BUILD/four_state/tb_pivot.log" $?
else
  echo "four-state simulation not run: no simulator hook"
fi

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

failed=$((failed + broken))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
