#!/bin/bash
set -u
cd "$(dirname "$0")/.."
stage=${1:-final}
reports=build/flow/reports
out=build/checks/clock_arrivals_cases
passed=0
failed=0

for corner in SS TT FF; do
    if [ ! -f $reports/clock_${stage}_$corner.txt ]; then
        echo "clock_arrivals_cases: FAIL $reports/clock_${stage}_$corner.txt is missing (make clock-arrivals first)"
        exit 1
    fi
done

# Each case copies the stage's three corner reports and spoils one of them.
expect_failure() {
    local name=$1 edit=$2 expected=$3
    local dir=$out/$name
    rm -rf $dir
    mkdir -p $dir
    cp $reports/clock_${stage}_{SS,TT,FF}.txt $dir/
    eval "$edit"
    if CLOCK_ARRIVALS_RUN=0 CLOCK_ARRIVALS_REPORTS=$dir scripts/clock_arrivals.sh $stage > $dir/run.log 2>&1; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q "$expected" $dir/run.log; then
        echo "$name: rejected as expected: $(grep -m1 "$expected" $dir/run.log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $dir/run.log"
        failed=$((failed + 1))
    fi
}

expect_failure lost_typical_line "sed -i '/^clk  *registers/d' \$dir/clock_${stage}_TT.txt" \
    "FAIL .*clock_${stage}_TT.txt has no single line for the clk registers at TT"
expect_failure fewer_fast_registers "sed -i 's/^\(clk  *registers  *FF  *sinks  *\)[0-9]*/\11/' \$dir/clock_${stage}_FF.txt" \
    "FAIL 1 clk registers at FF"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
