#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=build/checks/cell_mix
mkdir -p $out

# The final database is the one that signoff/rre.toml names, checked once it has been built.
designs=("$@")
if [ ${#designs[@]} -eq 0 ]; then
    designs=(build/flow/place.odb)
    final=$(sed -n 's/^odb *= *"\(.*\)"/\1/p' signoff/rre.toml)
    [ -n "$final" ] && [ -f "$final" ] && designs+=("$final")
fi

failed=0
for design in "${designs[@]}"; do
    log=$out/$(basename "$design").log
    CELL_MIX_DESIGN=$design timeout 900 openroad -no_init -exit -threads 1 scripts/cell_mix.tcl > $log 2>&1
    status=$?
    if ! grep -q 'cell_mix:' $log; then
        echo "cell_mix: FAIL $design: openroad gave no result (exit $status), see $log"
    fi
    grep 'cell_mix:' $log | sed 's/^Error: [^ ]* [0-9]* //'
    if [ $status -ne 0 ] || ! grep -q "^cell_mix: $design passes" $log; then
        failed=1
    fi
done
exit $failed
