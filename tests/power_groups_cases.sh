#!/bin/bash
set -u
cd "$(dirname "$0")/.."
stage=${1:-final}
run=${2:-build/signoff/rre}
reports=build/flow/reports
classes=$reports/cell_classes_${stage}_instances.tsv
table=$run/power/instances.tsv
out=build/checks/power_groups_cases
mkdir -p $out
passed=0
failed=0

for file in $run/report.json $table $classes; do
    if [ ! -f $file ]; then
        echo "power_groups_cases: FAIL $file is missing"
        exit 1
    fi
done
power_mw=$(jq -r '.checks.power.figures.power_mw.value // empty' $run/report.json)
planned=$(python3 -c '
import sys, tomllib
for name, value in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items():
    print(name, value)' signoff/rre.limits.toml)

expect_failure() {
    local name=$1 expected=$2
    shift 2
    if tclsh scripts/power_groups.tcl "$@" > $out/$name.log 2>&1; then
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

# The sign-off table and figure as they are.
if tclsh scripts/power_groups.tcl $table $power_mw $classes $out/clean.tsv sign-off "$planned" > $out/clean.log 2>&1; then
    echo "clean: accepted"
    passed=$((passed + 1))
else
    echo "clean: rejected, see $out/clean.log"
    failed=$((failed + 1))
fi

# Without the planned macro power the groups fall short of the figure.
expect_failure planned_left_out "FAIL sign-off: the groups add up to .* mW, the figure is $power_mw mW" \
    $table $power_mw $classes $out/planned_left_out.tsv sign-off

# A hold cell that the class list lacks has no group.
cell=$(awk -F'\t' '$3 == "hold cells" { print $1; exit }' $classes)
grep -v -F -x -f <(grep -F "$cell	" $classes | head -1) $classes > $out/unclassed_classes.tsv
expect_failure unclassed_instance "FAIL $cell (.*) is in no class" \
    $table $power_mw $out/unclassed_classes.tsv $out/unclassed_instance.tsv sign-off "$planned"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
