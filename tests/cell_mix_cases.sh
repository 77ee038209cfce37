#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/checks/cell_mix_cases
mkdir -p $out
passed=0
failed=0

expect_failure() {
    local name=$1
    local design=$2
    local expected=$3
    scripts/cell_mix.sh $design > $out/$name.log 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q "$expected" $out/$name.log; then
        echo "$name: rejected as expected: $(grep -m1 "$expected" $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# Three of eight logic cells are SLVT; the two taps would bring the share under the limit if they were counted.
expect_failure slvt_heavy tests/cases/slvt_heavy.v "FAIL tests/cases/slvt_heavy.v: SLVT is 37.5% of cells"

tclsh tests/cases/oversize_netlist.tcl $out/oversize.v
expect_failure oversize $out/oversize.v "FAIL $out/oversize.v: 100001 cells, above the ceiling of 100000"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
