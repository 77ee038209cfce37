#!/bin/bash
set -u
cd "$(dirname "$0")/.."
design=${1:-build/eco/final.odb}
list=${2:-}
out=build/checks/check_changes_cases
mkdir -p $out
passed=0
failed=0

expect_failure() {
    local name=$1 odb=$2 case_list=$3 expected=$4
    if scripts/check_changes.sh $odb $case_list > $out/$name.log 2>&1; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -qF "$expected" $out/$name.log; then
        echo "$name: rejected as expected: $(grep -m1 -F "$expected" $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# BUILT LIST
if [ -n "$list" ]; then
    if scripts/check_changes.sh $design $list > $out/built.log 2>&1; then
        echo "built: accepted, $(tail -1 $out/built.log)"
        passed=$((passed + 1))
    else
        echo "built: rejected, see $out/built.log"
        failed=$((failed + 1))
    fi
fi

# SWAP-ONLY ROUND
# The list names a flavor swap. The swapped database passes, and the database of the round before, which
# lacks the swap, must fail.
if ! CASE_ODB=$design CASE_OUT=$out/swapped.odb CASE_LIST=$out/swapped.tsv \
        openroad -no_init -exit -threads 1 tests/cases/swap_only_round.tcl > $out/swapped.make.log 2>&1 \
    || ! grep -q '^swapped: ' $out/swapped.make.log; then
    echo "swap-only round: could not build the case, see $out/swapped.make.log"
    failed=$((failed + 1))
else
    read -r instance old new <<< "$(sed -n 's/^swapped: //p' $out/swapped.make.log)"
    if scripts/check_changes.sh $out/swapped.odb $out/swapped.tsv > $out/swapped.log 2>&1; then
        echo "swapped database: accepted"
        passed=$((passed + 1))
    else
        echo "swapped database: rejected, see $out/swapped.log"
        failed=$((failed + 1))
    fi
    expect_failure swap_lacking $design $out/swapped.tsv "check_changes: $instance is $old, not $new"

    # A removed instance that the database still holds.
    { head -2 $out/swapped.tsv; printf '%s\t%s\tremoved\ttiming repair at SS\n' "$instance" "$old"; } > $out/removed.tsv
    expect_failure removed_kept $design $out/removed.tsv "check_changes: $instance is $old, not removed"
fi

# UNREADABLE LISTS
printf 'instance\told master\tnew master\treason\nbuffer1\tadded\n' > $out/short_line.tsv
expect_failure short_line $design $out/short_line.tsv "short_line.tsv line 2 is not an instance, two masters and a reason"
printf 'buffer1\tadded\tBUFx2_ASAP7_75t_L\tslew repair at SS\n' > $out/no_header.tsv
expect_failure no_header $design $out/no_header.tsv "no_header.tsv line 1 is not the header line"
rm -f $out/missing.tsv
expect_failure missing_list $design $out/missing.tsv "missing.tsv is missing"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
