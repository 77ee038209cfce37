#!/bin/bash
set -u
cd "$(dirname "$0")/.."
design=${1:-build/eco/final.odb}
out=build/checks/check_banned_cases
mkdir -p $out
passed=0
failed=0

# CLEAN DATABASE
if scripts/check_banned.sh $design > $out/clean.log 2>&1; then
    echo "clean: accepted, $(tail -1 $out/clean.log)"
    passed=$((passed + 1))
else
    echo "clean: rejected, see $out/clean.log"
    failed=$((failed + 1))
fi

# ONE BANNED INSTANCE
if ! CASE_ODB=$design CASE_OUT=$out/planted.odb openroad -no_init -exit -threads 1 tests/cases/planted_banned_cell.tcl > $out/planted.make.log 2>&1 \
    || ! grep -q '^planted: ' $out/planted.make.log; then
    echo "planted: could not build the case, see $out/planted.make.log"
    failed=$((failed + 1))
else
    instance=$(sed -n 's/^planted: //p' $out/planted.make.log)
    if scripts/check_banned.sh $out/planted.odb > $out/planted.log 2>&1; then
        echo "planted: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -qF "check_banned: $instance is AOI211x1_ASAP7_75t_SL" $out/planted.log \
        && grep -q "FAIL .*: 1 instances of banned cells" $out/planted.log; then
        echo "planted: rejected as expected: $(grep -m1 -F "$instance" $out/planted.log)"
        passed=$((passed + 1))
    else
        echo "planted: rejected for another reason, see $out/planted.log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
