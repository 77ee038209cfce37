#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${LATENCY_BOUND_CASES_DIR:-build/checks/latency_bound_cases}
mkdir -p "$out"
failed=0

# Each case builds in its own folder, so no case and not the check itself can run a binary built from
# another case's RTL.
expect_refusal() {
    local name=$1
    local expected=$2
    local log=$out/$name.log
    if [ "$3" -eq 0 ]; then
        echo "$name: accepted, but must fail"
        failed=1
    elif grep -q "FAIL .*$expected" "$log"; then
        echo "$name: rejected as expected: $(grep -m1 "FAIL .*$expected" "$log")"
    else
        echo "$name: rejected for another reason, see $log"
        failed=1
    fi
}

# One more register stage between the staging read and the port takes the held line to 8 cycles. The
# copy is built with the release's own assertion left out, as in the check, so only the probe can see it.
if ! tests/cases/release_extra_stage.sh "$out/extra_stage/rtl" > "$out/extra_stage.log" 2>&1; then
    echo "extra_stage: could not build the case, see $out/extra_stage.log"
    failed=1
else
    LATENCY_BOUND_DIR=$out/extra_stage LATENCY_BOUND_RTL=$out/extra_stage/rtl \
        scripts/latency_bound.sh 7 >> "$out/extra_stage.log" 2>&1
    status=$?
    expect_refusal extra_stage "took 8 cycles .* above the limit of 7" $status
    for run in test=workload test=random,seed=1 test=backpressure; do
        grep -q "^latency_bound: $run, 8 cycles at most" "$out/extra_stage.log" \
            || { echo "extra_stage: $run did not pass the bench with 8 cycles measured"; failed=1; }
    done
fi

# The held line of a carried beat takes 7 cycles in the frozen RTL, so a limit of 6 must be refused.
LATENCY_BOUND_DIR=$out/limit_6 scripts/latency_bound.sh 6 > "$out/limit_6.log" 2>&1
expect_refusal limit_6 "took 7 cycles .* above the limit of 6" $?

exit $failed
