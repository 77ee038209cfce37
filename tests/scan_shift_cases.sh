#!/bin/bash
# Usage: tests/scan_shift_cases.sh NETLIST CHAIN_REPORT
set -u
cd "$(dirname "$0")/.."
netlist=$1
chains=$2
mkdir -p build/flow/cases

if ! tests/cases/scan_cut_link.sh "$netlist" "$chains" build/flow/cases/scan_cut_link.v; then
    echo "scan_cut_link: could not build the case"
    exit 1
fi
scripts/scan_shift.sh build/flow/cases/scan_cut_link.v "$chains" > build/flow/cases/scan_cut_link.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^scan_shift: chain 5, .* [1-9][0-9]* wrong$' build/flow/cases/scan_cut_link.log \
    && ! grep -q '^scan_shift: chain [^5], .* [1-9][0-9]* wrong$' build/flow/cases/scan_cut_link.log; then
    echo "scan_cut_link: rejected at chain 5"
else
    echo "scan_cut_link: not rejected as expected, see build/flow/cases/scan_cut_link.log"
    exit 1
fi
