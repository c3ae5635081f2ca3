#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# require.sh : fail when a tool of the flow is missing
# ---------------------------------------------------------------------------

missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator yosys python3 make; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "required tool '$tool' not found"
    missing=1
  fi
done
exit "$missing"
