#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : scan shift simulation of a netlist in Verilator
# ---------------------------------------------------------------------------
set -euo pipefail

netlist=$1
chains=$2
out_dir=$3
here=$(dirname "$0")
cell_dir=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$out_dir/cells"

# ---- cell models ----------------------------------------------------------

# The kit ships RVT models only. Each threshold gets a copy under its own cell
# names, without the UDP tables that only the sequential cells use.
models=()
for threshold in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    source_file=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_TT_*.v)
    copy=$out_dir/cells/${group}_$threshold.v
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$source_file" > "$copy"
    models+=("$copy")
  done
done

# ---- chain lengths --------------------------------------------------------

lengths=$(awk -F'\t' 'NR > 1 { count[$1]++ } END { for (c in count) printf "+length%d=%d ", c, count[c] }' "$chains")

# ---- build and run --------------------------------------------------------

# The model is compiled without optimisation. The run is a few thousand
# cycles, and at -Os the compiler took 10 minutes of the build.
verilator --binary --timing -j "$FLOW_THREADS" \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module scan_shift_tb -Mdir "$out_dir/obj" \
  "$here/scan_shift_tb.sv" "$here/cells.v" "$cell_dir/empty.v" "${models[@]}" "$netlist" \
  > "$out_dir/build.log" 2>&1 || { tail -n 30 "$out_dir/build.log"; exit 1; }

# shellcheck disable=SC2086
"$out_dir/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 $lengths | tee "$out_dir/shift.log"
