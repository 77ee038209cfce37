#!/bin/bash
# Usage: tests/recovery_targets_cases.sh
set -u
cd "$(dirname "$0")/.."
out=build/flow/cases/recovery_targets
mkdir -p $out
classes=tests/cases/recovery_classes.tsv
arrivals=tests/cases/recovery_arrivals.tsv
passed=0
failed=0

check() {
    local name=$1 expect=$2 pattern=$3 classes_file=$4 arrivals_file=$5
    scripts/recovery_targets.sh "$classes_file" "$arrivals_file" > $out/$name.log 2>&1
    local status=$?
    if [ $expect = pass ] && [ $status -eq 0 ]; then
        echo "$name: passed as expected"
        passed=$((passed + 1))
    elif [ $expect = fail ] && [ $status -ne 0 ] && grep -q "$pattern" $out/$name.log; then
        echo "$name: failed as expected: $(grep -m1 "$pattern" $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "$name: wrong outcome (exit $status), see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# The case inputs meet every bar; each variant breaks one.
check meets pass "" $classes $arrivals
sed 's/^hold cells\ttotal\t1990$/hold cells\ttotal\t2001/' $classes > $out/hold_over.tsv
check hold_over fail "FAIL hold cells 2001" $out/hold_over.tsv $arrivals
sed 's/^spare cells\ttotal\t2650$/spare cells\ttotal\t2599/' $classes > $out/cells_over.tsv
check cells_over fail "FAIL cells 70001" $out/cells_over.tsv $arrivals
sed 's/^FF\t12789\t270.0\t299.0/FF\t12789\t270.0\t301.2/' $arrivals > $out/late_ff.tsv
check late_ff fail "FAIL mean arrival at FF 301.2" $classes $out/late_ff.tsv
grep -v '^TT' $arrivals > $out/no_tt.tsv
check no_tt fail "FAIL no TT line" $classes $out/no_tt.tsv
check no_file fail "is missing or empty" $out/absent.tsv $arrivals

echo "recovery_targets cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
