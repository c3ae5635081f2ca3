#!/bin/sh
# ---------------------------------------------------------------------------
# walk_probe.sh : how far ahead the descriptor walk is when a stream starts
# ---------------------------------------------------------------------------
# Copies the RTL into the build folder, adds simulation-only displays to the
# update stream and runs the jobs of run.sh on that copy without the
# JOB_CYCLES bound. For each job it prints, over the columns with updates:
#   phase   cycles from the walk's start to the stream's start, by entry count c
#   fill    the longest time from the walk's start to a full queue or its end
#   ahead   columns whose queue was full or whose walk was over at the start
#   first   cycles from the stream's start to its first round (fewest, most)
#   waits   cycles in which the rounds' preparation found the queue empty
# Not part of CI; the committed RTL is left unchanged.
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/walk_probe}
rm -rf "$build"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.v "$build/rtl/"

python3 - "$build/rtl/pgo_seq_stream.v" << 'EOF2'
import sys
path = sys.argv[1]
text = open(path).read()
anchor = "  assign in_flight = stream_active;\n"
probe = """
  integer probe_cycle = 0;
  integer probe_walk_start = 0;
  integer probe_go = 0;
  reg     probe_filled = 1'b1;
  reg     probe_first = 1'b0;
  always @(posedge clk) begin
    probe_cycle <= probe_cycle + 1;
    if (walk_go) begin
      probe_walk_start <= probe_cycle;
      probe_filled <= 1'b0;
    end
    else if (!probe_filled && (queue_full || walk_state == WALK_IDLE)) begin
      probe_filled <= 1'b1;
      $display("PROBE fill %0d count %0d", probe_cycle - probe_walk_start, list_count);
    end
    if (go && list_count != 10'd0) begin
      probe_go <= probe_cycle;
      probe_first <= 1'b1;
      $display("PROBE phase %0d count %0d ahead %0d", probe_cycle - probe_walk_start, list_count,
               queue_full || (walk_state == WALK_IDLE));
    end
    if (round_go && probe_first) begin
      probe_first <= 1'b0;
      $display("PROBE first %0d", probe_cycle - probe_go);
    end
    if (prep_state == PREP_OP && prep_op == popped && queue_fill == 0)
      $display("PROBE wait");
  end
"""
assert text.count(anchor) == 1
open(path, "w").write(text.replace(anchor, anchor + probe))
EOF2

cd "$root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$build/rtl/#g")
BUILD_DIR=$build RTL_FILES=$rtl REFERENCE=0 sh "$here/run.sh" > "$build/run.txt" 2>&1 || { tail -n 5 "$build/run.txt"; exit 1; }

for log in "$build"/run_*.log; do
  python3 - "$log" << 'EOF2'
import re, sys
phase, fill, first, ahead, columns, waits = {}, 0, [], 0, 0, 0
for line in open(sys.argv[1]):
    m = re.search(r"PROBE phase (\d+) count (\d+) ahead (\d)", line)
    if m:
        phase.setdefault(int(m[2]), set()).add(int(m[1]))
        columns += 1
        ahead += int(m[3])
    m = re.search(r"PROBE fill (\d+) count (\d+)", line)
    if m and int(m[2]) != 0:
        fill = max(fill, int(m[1]))
    m = re.search(r"PROBE first (\d+)", line)
    if m:
        first.append(int(m[1]))
    if "PROBE wait" in line:
        waits += 1
if not columns:
    sys.exit("walk probe: no column seen in " + sys.argv[1])
name = sys.argv[1].rsplit("/", 1)[1][4:-4]
shown = " ".join("%d:%s" % (c, "/".join(map(str, sorted(v)))) for c, v in sorted(phase.items()))
print("%s: phase by c %s; fill %d; ahead %d of %d; first %d to %d; waits %d"
      % (name, shown, fill, ahead, columns, min(first), max(first), waits))
EOF2
done
