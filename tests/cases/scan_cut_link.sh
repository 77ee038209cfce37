#!/bin/bash
# Usage: tests/cases/scan_cut_link.sh NETLIST CHAIN_REPORT OUTPUT
# Ties the scan input of the last flop of chain 5 low, which cuts that chain one link before its output.
set -euo pipefail
netlist=$1
chains=$2
output=$3

flop=$(awk '$1 == 5 { print $5 }' "$chains" | tr -d '\\')
awk -v name="\\\\$flop " '
    index($0, name) { inside = 1 }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (!cut) exit 1 }
' "$netlist" > "$output"
