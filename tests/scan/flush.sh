#!/usr/bin/env bash
# Chain flush on a scan-inserted netlist: tests/scan/flush.sh [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/numazu_fse/results/asap7/numazu_fse/base/6_final.v}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
if [ ! -f "$netlist" ] || [ ! -d "$cells" ]; then
  echo "FLUSH FAIL: $netlist or $cells not found"
  exit 1
fi

work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# the kit has RVT models only: the LVT and SLVT cells are renamed copies, built here and never kept.
# Icarus can't take the timing blocks, so they go, and each delayed_ signal that they drove becomes a plain copy.
# Each flop's output takes 10 ps, or a flop behind a deeper zero-delay clock buffer would see its neighbour's new data.
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' "$file"
  done
done | perl -0pe 's/\bspecify\b.*?\bendspecify\b//gs' | perl -pe '
  if (/^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;/) {
    for my $name (grep { !/__bar$/ } split /\s*,\s*/, $1) { (my $pin = $name) =~ s/^delayed_//; $_ .= "\tassign $name = $pin;\n"; }
  }' | awk '
  /^primitive/ { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^endprimitive/ { skip = 0 }
' > "$work/cells.v"

# spare flops are off the chains
flops=$(grep -E '^ *SDFH' "$netlist" | grep -vc ' spare_')
longest=$(( (flops + 15) / 16 ))
iverilog -g2012 -o "$work/flush.vvp" -s flush_tb -P flush_tb.FLOPS="$flops" -P flush_tb.LONGEST="$longest" \
  tests/scan/flush_tb.sv "$netlist" models/*.sv "$work/cells.v"
vvp -n "$work/flush.vvp" | tee "$work/flush.log"
grep -q "^FLUSH PASS" "$work/flush.log"
