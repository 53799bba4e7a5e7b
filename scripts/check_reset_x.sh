#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/reset_x}
mkdir -p "$out"

# The kit's RAM model has a specify block that Icarus cannot parse: strip it
# into a run-time copy.
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
sed '/^\s*specify/,/endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/iqc_top.json'))['files']))")
iverilog -g2012 -o "$out/reset_x.vvp" $files rtl/macro/fakeram7_64x256.sv "$out/fakeram_256x128.v" \
  scripts/reset_x/icg_model.v scripts/reset_x/iqc_reset_x_tb.sv
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^RESET_X PASS" "$out/reset_x.log"
