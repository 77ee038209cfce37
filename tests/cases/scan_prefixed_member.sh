#!/bin/bash
# Usage: tests/cases/scan_prefixed_member.sh NETLIST CHAIN_REPORT OUTPUT
# Gives the first flop of chain 5 a name with the spare prefix.
set -euo pipefail
netlist=$1
chains=$2
output=$3
prefix=${SPARE_PREFIX:?SPARE_PREFIX is not set}

flop=$(awk '$1 == 5 { print $4 }' "$chains" | tr -d '\\')
awk -v name="\\\\$flop " -v renamed="${prefix}chain_member " '
    !renamed_once && /^ *SDFHx[0-9]_ASAP7_75t_/ && index($0, name) {
        sub(/\\[^ ]* /, renamed)
        renamed_once = 1
    }
    { print }
    END { if (!renamed_once) exit 1 }
' "$netlist" > "$output"
