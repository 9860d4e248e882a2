#!/bin/sh
# Four-state check that no control output is unknown after both resets.
set -e
cd "$(dirname "$0")/../.."

cell="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell" ]; then
  echo "XCHECK FAIL: $cell not found"
  exit 1
fi

out="${XCHECK_DIR:-build/xcheck}"
mkdir -p "$out"
rtl="${XCHECK_RTL:-rtl}"
sources="$rtl/fse_pkg.sv"
for file in "$rtl"/*.sv models/*.sv; do
  if [ "$file" != "$rtl/fse_pkg.sv" ]; then
    sources="$sources $file"
  fi
done

iverilog -g2012 -o "$out/xcheck.vvp" -s numazu_fse_xcheck_tb \
  $sources tests/xcheck/numazu_fse_xcheck_tb.sv "$cell"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
