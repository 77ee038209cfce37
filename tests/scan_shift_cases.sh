#!/bin/bash
# Usage: tests/scan_shift_cases.sh NETLIST CHAIN_REPORT
set -u
cd "$(dirname "$0")/.."
netlist=$1
chains=$2
out=build/flow/cases
mkdir -p $out
passed=0
failed=0

# SPARE FLOPS
# A spare without the prefix, or a chain member with it, leaves the flop count off the chain lengths.
for name in scan_unnamed_spare scan_prefixed_member; do
    if ! tests/cases/$name.sh "$netlist" "$chains" $out/$name.v; then
        echo "$name: could not build the case"
        failed=$((failed + 1))
        continue
    fi
    if scripts/scan_shift.sh $out/$name.v "$chains" > $out/$name.log 2>&1; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q '^scan_shift: 16 chains of [0-9]* flops listed, [0-9]* scan flops in .* besides [0-9]* spare flops$' $out/$name.log; then
        echo "$name: rejected as expected: $(grep -m1 '^scan_shift: 16 chains' $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $out/$name.log"
        failed=$((failed + 1))
    fi
done

# CUT LINK
if ! tests/cases/scan_cut_link.sh "$netlist" "$chains" $out/scan_cut_link.v; then
    echo "scan_cut_link: could not build the case"
    failed=$((failed + 1))
else
    scripts/scan_shift.sh $out/scan_cut_link.v "$chains" > $out/scan_cut_link.log 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q '^scan_shift: chain 5, .* [1-9][0-9]* wrong$' $out/scan_cut_link.log \
        && ! grep -q '^scan_shift: chain [^5], .* [1-9][0-9]* wrong$' $out/scan_cut_link.log; then
        echo "scan_cut_link: rejected at chain 5"
        passed=$((passed + 1))
    else
        echo "scan_cut_link: not rejected as expected, see $out/scan_cut_link.log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
