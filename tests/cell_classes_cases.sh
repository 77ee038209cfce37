#!/bin/bash
set -u
cd "$(dirname "$0")/.."
stage=${1:-final}
design=build/flow/$stage.odb
out=build/checks/cell_classes_cases
openroad="timeout 1800 openroad -no_init -exit -threads ${MEASURE_THREADS:-2}"
mkdir -p $out
passed=0
failed=0

if [ ! -f $design ]; then
    echo "cell_classes_cases: FAIL $design is missing"
    exit 1
fi

# CASES
# The stage's database with one added buffer: one whose name no rule knows, and one with the spare prefix.
for name in stray_buffer spare_buffer; do
    if ! CASE_ODB=$design CASE_OUT=$out/$name.odb CASE_INSTANCE=${name}_1 $openroad tests/cases/added_instance.tcl \
            > $out/$name.make.log 2>&1; then
        echo "$name: could not build the case, see $out/$name.make.log"
        exit 1
    fi
done

run() {
    local name=$1 odb=$2 prefix=$3
    MEASURE_ODB=$odb MEASURE_REPORTS=$out SPARE_PREFIX=$prefix $openroad scripts/cell_classes.tcl > $out/$name.log 2>&1
}

expect_failure() {
    local name=$1 odb=$2 prefix=$3 expected=$4
    if run $name $odb $prefix; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q "$expected" $out/$name.log; then
        echo "$name: rejected as expected: $(grep -m1 -o "$expected.*" $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# The stage's own spare cells, which the cases below add to.
if ! run baseline $design spare_; then
    echo "baseline: $design fits no class, see $out/baseline.log"
    exit 1
fi
spares=$(awk -F'\t' '$1 == "spare cells" && $2 == "total" {print $3}' $out/cell_classes_$stage.tsv)

expect_failure stray_buffer $out/stray_buffer.odb spare_ "FAIL 1 instances of .* fit no class, the first stray_buffer_1"
# Under another prefix the stage's spare logic fits no class either, so the added buffer must make one
# more instance without a class than the stage's own database has.
run baseline_reserve $design reserve_
unclassed=$(grep -o 'FAIL [0-9]* instances' $out/baseline_reserve.log | grep -o '[0-9]*' || echo 0)
if run spare_prefix_changed $out/spare_buffer.odb reserve_; then
    echo "spare_prefix_changed: accepted, but must fail"
    failed=$((failed + 1))
elif grep -q "FAIL $((unclassed + 1)) instances of .* fit no class" $out/spare_prefix_changed.log; then
    echo "spare_prefix_changed: rejected as expected: $((unclassed + 1)) instances fit no class, $unclassed without the case"
    passed=$((passed + 1))
else
    echo "spare_prefix_changed: rejected for another reason, see $out/spare_prefix_changed.log"
    failed=$((failed + 1))
fi

# With the default prefix the added buffer is one more spare cell, and counts in the total.
if run spare_buffer $out/spare_buffer.odb spare_ \
        && grep -q "^spare cells	total	$((spares + 1))$" $out/cell_classes_spare_buffer.tsv; then
    echo "spare_buffer: accepted as one more spare cell ($((spares + 1)))"
    passed=$((passed + 1))
else
    echo "spare_buffer: not counted as one more spare cell, see $out/spare_buffer.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
