#!/bin/bash
set -u
cd "$(dirname "$0")/.."
design=${1:-build/eco/final.odb}
list=${2:-build/kit/banned_cells.txt}
out=build/checks/check_banned
mkdir -p $out
log=$out/$(basename "$design").log

CHECK_BANNED_ODB=$design CHECK_BANNED_LIST=$list timeout 900 openroad -no_init -exit -threads 1 scripts/check_banned.tcl > $log 2>&1
status=$?
if ! grep -q '^check_banned:\|check_banned: FAIL' $log; then
    echo "check_banned: FAIL $design: openroad gave no result (exit $status), see $log"
    exit 1
fi
grep '^check_banned: [^ ]* is [^ ]*$' $log | head -20
grep 'check_banned: .*\(FAIL\|passes\)' $log | sed 's/^Error: [^ ]* [0-9]* //'
[ $status -eq 0 ] && grep -q "^check_banned: $design passes" $log
