#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the block store unit testbench
# ---------------------------------------------------------------------------
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/store/unit}
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow scripts folder}"
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"

# Kit cell and macro models are read where they lie. Unknowns the macro model drives become
# random values, while state starts at zero because the model ORs write data into the old word.
verilator --binary --timing --assert -j 0 \
  --x-assign unique --x-initial 0 \
  -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module tb_store -Mdir "$build" \
  "$here/tb_store.sv" \
  "$rtl/pgo_store.v" "$rtl/pgo_bank.v" "$rtl/pgo_xbar.v" \
  "$rtl/pgo_pose_mem.v" "$rtl/pgo_rhs_mem.v" "$rtl/pgo_blkmap.v" \
  "$rtl/pgo_sram_256x128.v" "$rtl/pgo_sram_256x64.v" "$rtl/pgo_sram_256x32.v" \
  "$rtl/pgo_clock_gate.v" \
  "$kit/fakeram_256x128.v" "$kit/fakeram_256x64.v" "$kit/fakeram7_256x32.v" \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/Vtb_store" +verilator+rand+reset+2 +verilator+seed+11 "$@"
