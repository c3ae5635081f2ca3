#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh : equivalence of a flow netlist to the RTL
# ---------------------------------------------------------------------------
set -euo pipefail

netlist=$1
work_dir=$2

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
clocks=${EQUIV_CLOCKS:?}
held_inputs=${EQUIV_HELD_INPUTS:-}
removed_outputs=${EQUIV_REMOVED_OUTPUTS:-}
hints=${EQUIV_HINTS:?}
budget=${EQUIV_BUDGET_S:-1200}
threads=${FLOW_THREADS:-8}

# The checker refuses a path through a symbolic link, and inputs that lie in
# its own folder, so it runs in the real folder with its inputs one below.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
hints=$(realpath -e "$hints")
netlist=$(realpath -e "$netlist")
input_dir=$work_dir/in
rm -rf "$input_dir"
rm -f "$work_dir"/{job.yaml,report.json,eqcheck.log,eqcheck.out,reference.log}
mkdir -p "$input_dir"

libraries=()
for library in $LIB_FILES $MACRO_LIB_FILES; do
  libraries+=("$(realpath -e "$library")")
done

# ---- reference ------------------------------------------------------------

# Macros come in with their libraries, so they stay boxes compared at their pins.
reference_options=(--top "$DESIGN_TOP" -o "$input_dir/ref.v" --findings "$input_dir/ref.findings" --threads "$threads")
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for port in $removed_outputs; do
  reference_options+=(--remove-port "$port")
done

if ! "$synth" ref "${reference_options[@]}" $RTL_FILES > "$work_dir/reference.log" 2>&1; then
  tail -n 20 "$work_dir/reference.log"
  echo "equiv: the reference could not be written"
  exit 4
fi

# ---- netlist copy ---------------------------------------------------------

# The removed outputs leave the port list and stay behind as wires.
awk -v ports="$removed_outputs" '
  BEGIN { count = split(ports, list, " "); for (i = 1; i <= count; i++) removed[list[i]] = 1 }

  state == 0 && /^module / { state = 1 }

  state == 1 {
    header = header $0 "\n"
    if ($0 !~ /\);/) next
    state = 2
    match(header, /^module[ \t]+[^ \t(]+/)
    module_name = substr(header, 1, RLENGTH)
    sub(/^module[ \t]+[^ \t(]+[ \t]*\(/, "", header)
    sub(/\);[ \t\n]*$/, "", header)
    count = split(header, names, ",")
    kept = ""
    for (i = 1; i <= count; i++) {
      name = names[i]
      gsub(/[ \t\n]/, "", name)
      if (name == "" || name in removed) continue
      kept = kept (kept == "" ? "" : ",\n    ") name
    }
    print module_name " (" kept ");"
    next
  }

  state == 2 && $1 == "output" {
    name = $NF
    sub(/;$/, "", name)
    if (name in removed) sub(/output/, "wire")
  }

  state == 2 && /^endmodule/ { state = 3 }

  { print }
' "$netlist" > "$input_dir/net.v"

for port in $removed_outputs; do
  if grep -Eq "^[[:space:]]*output[^;]*[[:space:]]$port;" "$input_dir/net.v"; then
    echo "equiv: output $port is still on the netlist copy"
    exit 4
  fi
done

# ---- job ------------------------------------------------------------------

quoted() {
  local list="" item
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}

held_map=""
for pair in $held_inputs; do
  held_map+="${held_map:+, }${pair%%=*}: ${pair#*=}"
done

# The reference reads past the end of some arrays, which the findings list as
# x. An x of the reference may then take whatever value the netlist gives it.
# With several clocks the control rule is off, so glitches and crossings go
# unchecked.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: $(quoted $clocks)"
  echo "control_rule: off"
  if [ -n "$held_map" ]; then
    echo "constants: {$held_map}"
  fi
  echo "hints: ['$hints']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work_dir/job.yaml"

# ---- proof ----------------------------------------------------------------

echo "equiv: $netlist"
cd "$work_dir"
status=0
"$equiv" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out || tail -n 20 eqcheck.out
echo "equiv: exit $status"
exit "$status"
