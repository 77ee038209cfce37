#!/bin/bash
# Usage: tests/tree_gate_cases.sh CTS_ODB
set -u
cd "$(dirname "$0")/.."
odb=$1
out=build/flow/cases
mkdir -p $out
passed=0
failed=0

# BARS THAT THE TREE EXCEEDS
# A slew bar of 1 ps and a hold cell bar of 0 must each stop the gate, with the line that names the cause.
gate_case() {
    local name=$1 slew=$2 hold=$3 pattern=$4
    if GATE_STAGE=cts GATE_ODB=$odb GATE_REPORT=$out/$name.txt GATE_SLEW_MAX_PS=$slew GATE_HOLD_CELLS_MAX=$hold \
        timeout 1800 openroad -no_init -exit -threads 2 -log $out/$name.log scripts/tree_gate.tcl > /dev/null 2>&1; then
        echo "$name: passed, but must fail"
        failed=$((failed + 1))
    elif grep -q "^tree_gate: cts FAILED" $out/$name.log && grep -q "$pattern" $out/$name.txt.failed; then
        echo "$name: failed as expected: $(grep "$pattern" $out/$name.txt.failed)"
        passed=$((passed + 1))
    else
        echo "$name: failed for another reason, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

gate_case slew_over 1 1000000 "pins over 1.0 ps"
gate_case hold_over 1000 0 "hold cells [1-9][0-9]*, at most 0"

echo "tree_gate cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
