#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/checks/kit_update_cases
mkdir -p $out
passed=0
failed=0

declare -A expected=(
    [missing_layer]='has no routing layer M5'
    [missing_layer_rc]='sets no resistance and capacitance for layer M6'
    [missing_rule]='has no capacitance table for Metal 3 (M3)'
    [missing_liberty_cell]='no SLVT XNOR2 cell'
    [missing_lef_cell]='banned cell AOI22x1_ASAP7_75t_SL has no LEF view'
)

# CLEAN KIT
if python3 scripts/kit_update.py --kit $FLOW_HOME/platforms/asap7 --out $out/clean/out > $out/clean.log 2>&1; then
    echo "clean: accepted, $(grep -m1 'banned cells' $out/clean.log)"
    passed=$((passed + 1))
else
    echo "clean: rejected, see $out/clean.log"
    failed=$((failed + 1))
fi

# BROKEN KITS
for name in "${!expected[@]}"; do
    log=$out/$name.log
    if ! tests/cases/broken_kit.sh $name $out/$name/kit > $log 2>&1; then
        echo "$name: could not build the case, see $log"
        failed=$((failed + 1))
        continue
    fi
    python3 scripts/kit_update.py --kit $out/$name/kit --out $out/$name/out >> $log 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif [ -e $out/$name/out ]; then
        echo "$name: rejected, but left an updated kit behind"
        failed=$((failed + 1))
    elif grep -q "^kit_update: ERROR .*${expected[$name]}" $log; then
        echo "$name: rejected as expected: $(grep -m1 '^kit_update: ERROR' $log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
