#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : four-state reset simulation of a netlist or the RTL
# ---------------------------------------------------------------------------
set -euo pipefail

design=$1
out_dir=$(mkdir -p "$2" && cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cell_dir=$PLATFORM_DIR/verilog/stdcell
seq_models=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_*.v)

# ---- design and models ----------------------------------------------------

# An RTL folder needs only the clock gate and the SRAMs. A netlist needs every cell,
# and the kit ships RVT models only, so each threshold gets a copy under its
# own cell names.
files=("$here/xprop_tb.sv" "$PLATFORM_DIR/verilog/fakeram_256x128.v" "$PLATFORM_DIR/verilog/fakeram_256x64.v"
       "$PLATFORM_DIR/verilog/fakeram7_256x32.v")
if [ -d "$design" ]; then
  files+=("$(cd "$design" && pwd)"/*.v "$seq_models")
else
  mkdir -p "$out_dir/cells"
  for threshold in R L SL; do
    for source_file in "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v; do
      copy=$out_dir/cells/$(basename "$source_file" .v)_$threshold.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$source_file" > "$copy"
      files+=("$copy")
    done
  done
  files+=("$cell_dir/empty.v" "$(cd "$(dirname "$design")" && pwd)/$(basename "$design")")
fi

# ---- run ------------------------------------------------------------------

# shellcheck disable=SC1091
source "$root/tools/simulators.sh"
cd "$out_dir"
four_state_sim xprop_tb +xprop "${files[@]}" 2>&1 | tee xprop.log
