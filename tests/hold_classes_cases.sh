#!/bin/bash
set -u
cd "$(dirname "$0")/.."
stage=${1:-final}
design=build/flow/$stage.odb
out=build/checks/hold_classes_cases
openroad="timeout 3600 openroad -no_init -exit -threads ${MEASURE_THREADS:-2}"
mkdir -p $out
passed=0
failed=0

if [ ! -f $design ]; then
    echo "hold_classes_cases: FAIL $design is missing"
    exit 1
fi

# A hold cell whose input net is gone cannot be traced, so the script must stop.
name=open_hold_input
if ! CASE_ODB=$design CASE_OUT=$out/$name.odb $openroad tests/cases/$name.tcl > $out/$name.make.log 2>&1; then
    echo "$name: could not build the case, see $out/$name.make.log"
    exit 1
fi
cell=$(sed -n 's/^case: //p' $out/$name.make.log)
expected="FAIL $cell/[A-Z]* is on no net"
if MEASURE_ODB=$out/$name.odb MEASURE_REPORTS=$out $openroad scripts/hold_classes.tcl > $out/$name.log 2>&1; then
    echo "$name: accepted, but must fail"
    failed=$((failed + 1))
elif [ -n "$cell" ] && grep -q "$expected" $out/$name.log; then
    echo "$name: rejected as expected: $(grep -m1 -o "$expected.*" $out/$name.log)"
    passed=$((passed + 1))
else
    echo "$name: rejected for another reason, see $out/$name.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
