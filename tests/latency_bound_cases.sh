#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/checks/latency_bound_cases
mkdir -p $out

# The held line of a carried beat takes 7 cycles, so a limit of 6 must be refused. The bench build is shared.
LATENCY_BOUND_LOGS=$out/logs scripts/latency_bound.sh 6 > $out/limit_6.log 2>&1
status=$?
expected="above the limit of 6"
if [ $status -eq 0 ]; then
    echo "limit_6: accepted, but must fail"
    exit 1
elif grep -q "FAIL .*$expected" $out/limit_6.log; then
    echo "limit_6: rejected as expected: $(grep -m1 "FAIL .*$expected" $out/limit_6.log)"
else
    echo "limit_6: rejected for another reason, see $out/limit_6.log"
    exit 1
fi
