#!/bin/bash
set -u
cd "$(dirname "$0")/.."
build=build/flow
mkdir -p $build/cases
declare -A expected=(
    [moved_pin]='port rsp_tdata\[5\] is on the west edge, not east'
    [mirrored_macro]='is MY, not R0'
    [cell_in_keepout]='lies in the keep-out'
)
openroad="openroad -no_init -exit -threads ${FLOW_THREADS:-8}"
passed=0
failed=0

if $openroad scripts/check_floorplan.tcl > $build/cases/clean.log 2>&1; then
    echo "clean: accepted"
    passed=$((passed + 1))
else
    echo "clean: rejected, see $build/cases/clean.log"
    failed=$((failed + 1))
fi

for name in "${!expected[@]}"; do
    log=$build/cases/$name.log
    if ! $openroad tests/cases/$name.tcl > $build/cases/$name.make.log 2>&1; then
        echo "$name: could not build the case"
        failed=$((failed + 1))
        continue
    fi
    if CHECK_ODB=$build/cases/$name.odb $openroad scripts/check_floorplan.tcl > $log 2>&1; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q "FAIL .*${expected[$name]}" $log; then
        echo "$name: rejected as expected"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
