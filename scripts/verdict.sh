#!/bin/bash
# Prints one level's verdict: the sign-off command's last line and the project's own scripts.
# Usage: scripts/verdict.sh LEVEL DIR "SCRIPTS". DIR holds signoff.status and signoff.out, written by
# the level's sign-off recipe, and scripts.failed, one failed script a line. A missing file is a failure.
# Exits 0 only for SIGNOFF PASS with every script passed.
set -u
level=$1
dir=$2
scripts=($3)
status=0
if [ -f "$dir/signoff.status" ] && [ -f "$dir/signoff.out" ]; then
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$dir/signoff.out" | tail -1)
    [ -n "$verdict" ] || verdict="no verdict line in $dir/signoff.out"
    # The command's last line reads "SIGNOFF PASS NAME: N passed; ..." when it signs off.
    [[ "$verdict" == "SIGNOFF PASS $level:"* ]] && [ "$(cat "$dir/signoff.status")" = 0 ] || status=1
else
    verdict="the sign-off command did not run (no $dir/signoff.status)"
    status=1
fi
if [ -f "$dir/scripts.failed" ]; then
    failed=($(cat "$dir/scripts.failed"))
    if [ ${#failed[@]} -eq 0 ]; then
        scripts_line="own scripts: ${#scripts[@]} of ${#scripts[@]} passed"
    else
        scripts_line="own scripts: ${#failed[@]} of ${#scripts[@]} failed (${failed[*]})"
        status=1
    fi
else
    scripts_line="own scripts did not run (no $dir/scripts.failed)"
    status=1
fi
echo "$level: $verdict; $scripts_line"
exit $status
