#!/bin/bash
set -u
cd "$(dirname "$0")/.."
design=${1:-build/eco/final.odb}
list=${2:-build/eco/changed_instances.tsv}
out=build/checks/check_changes
mkdir -p $out
log=$out/$(basename "$design" .odb)_$(basename "$list" .tsv).log

CHECK_CHANGES_ODB=$design CHECK_CHANGES_LIST=$list timeout 900 openroad -no_init -exit -threads 1 scripts/check_changes.tcl \
    > $log 2>&1
status=$?
if ! grep -q '^check_changes:\|check_changes: FAIL' $log; then
    echo "check_changes: FAIL $design: openroad gave no result (exit $status), see $log"
    exit 1
fi
grep '^check_changes: [^ ]* is ' $log | head -20
grep 'check_changes: .*\(FAIL\|passes\)' $log | sed 's/^Error: [^ ]* [0-9]* //'
[ $status -eq 0 ] && grep -q "^check_changes: $design passes" $log
