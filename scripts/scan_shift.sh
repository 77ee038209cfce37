#!/bin/bash
# Usage: scripts/scan_shift.sh NETLIST CHAIN_REPORT
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
chains=$2
work=build/flow/scan_shift/$(basename "$netlist" .v)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# CELL MODELS
# The kit ships RVT models only. Each flavor gets a renamed copy, and every flop output gets 10 ps of delay,
# because a zero-delay flop behind a buffered clock tree races its neighbor in the chain.
for flavor in R L SL; do
  for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
        "$file" > "$work/$(basename "$file" .v)_$flavor.v"
  done
done
if ! grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$work"/asap7sc7p5t_SEQ_RVT_TT_220101_L.v; then
  echo "scan_shift: the flop models no longer match the delay edit"
  exit 1
fi

# CHAIN LENGTHS
args=()
total=0
while read -r index length _; do
  [[ $index == \#* ]] && continue
  args+=("+length$index=$length")
  total=$((total + length))
done < "$chains"
# Spare flops carry the prefix that make passes from flow/setup.tcl, and stay off the chains.
prefix=${SPARE_PREFIX:?SPARE_PREFIX is not set; make passes it from flow/setup.tcl}
all_flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_' "$netlist" || true)
spares=$(grep -cE "^\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+ $prefix" "$netlist" || true)
flops=$((all_flops - spares))
if [ "${#args[@]}" -ne 16 ] || [ "$total" -ne "$flops" ]; then
  echo "scan_shift: ${#args[@]} chains of $total flops listed, $flops scan flops in $netlist besides $spares spare flops"
  echo "FAIL"
  exit 1
fi
echo "scan_shift: $flops scan flops on 16 chains, $spares spare flops left out"

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/scan_shift_tb.sv tb/macros/*.sv "$work"/*.v "$netlist" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "FAIL"; exit 1; }
timeout 3600 vvp -n "$work/scan_shift.vvp" "${args[@]}" | tee "$work/run.log"
grep -qx PASS "$work/run.log"
