#!/bin/bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
stage=${CHECK_STAGE:-place}
out=${FLOW_CASES_DIR:-build/checks/flow_cases}
threads=${FLOW_THREADS:-2}
jobs=${FLOW_CASES_JOBS:-3}

# Each case names the mode that it is checked in and the line that its log must hold.
declare -A mode=(
    [unclocked_flop]=func
    [dropped_output_delay]=func
    [renamed_register]=func
    [gate_clock_start]=func
    [unbounded_crossing]=func
    [unbounded_reset_sample]=func
    [lost_reset]=func
    [overlapping_macro]=func
    [open_supply_pin]=func
    [shift_dropped_output_delay]=shift
)
declare -A expected=(
    [unclocked_flop]='^  u_reg_port\.reg_ack_reg/D$'
    [dropped_output_delay]='^  rsp_stomp$'
    [renamed_register]='get_pins .*u_register_port\.\*/CLK matches nothing'
    [gate_clock_start]='^FAIL [0-9]+ constraints of func mode match no valid object'
    [unbounded_crossing]='^FAIL a clk to reg_clk path has no crossing bound'
    [unbounded_reset_sample]='^  u_reg_port\.u_sync_core_reset\.meta_reg/D$'
    [lost_reset]='no reset reaches the force-low gate of '
    [overlapping_macro]='^FAIL .* overlaps '
    [open_supply_pin]='^unconnected supply: .*/VDD$'
    [shift_dropped_output_delay]='^  rsp_stomp$'
)
cases=${FLOW_CASES:-"${!expected[@]}"}

if [ ! -f build/flow/$stage.odb ]; then
    echo "flow_checks_cases: FAIL build/flow/$stage.odb is missing"
    exit 1
fi

# Each case runs flow/checks.tcl unchanged in a sandbox of its own, which holds links to the flow,
# the constraints and the database, so that its reports and any patched SDC stay under $out.
run() {
    local name=$1
    local check_mode=$2
    local sandbox=$out/$name
    rm -rf $sandbox
    mkdir -p $sandbox/build/flow/reports $sandbox/constraints $sandbox/tests
    ln -s $root $sandbox/repository
    ln -s $root/flow $sandbox/flow
    ln -s $root/tests/cases $sandbox/tests/cases
    ln -s $root/build/flow/$stage.odb $sandbox/build/flow/$stage.odb
    for sdc in $root/constraints/*.sdc; do
        ln -s $sdc $sandbox/constraints/
    done
    if [[ $name != clean_* ]]; then
        echo "source tests/cases/$name.tcl" > $sandbox/run.tcl
    fi
    echo "source flow/checks.tcl" >> $sandbox/run.tcl
    local start=$(date +%s)
    (cd $sandbox && CHECK_STAGE=$stage CHECK_MODE=$check_mode timeout 1800 openroad -no_init -exit -threads $threads run.tcl) > $out/$name.log 2>&1
    local status=$?
    echo "$status $(( $(date +%s) - start ))" > $out/$name.status
}

mkdir -p $out
rm -f $out/*.status

# RUNS
names="clean_func clean_shift $cases"
for name in $names; do
    while [ $(jobs -r | wc -l) -ge $jobs ]; do
        wait -n
    done
    case $name in
        clean_*) run $name ${name#clean_} & ;;
        *) run $name ${mode[$name]} & ;;
    esac
done
wait

# VERDICTS
passed=0
failed=0
for check_mode in func shift; do
    name=clean_$check_mode
    read status seconds < $out/$name.status
    if [ $status -eq 0 ] && grep -q "flow checks: $stage.odb passes in $check_mode mode" $out/$name.log; then
        echo "$name: accepted ($seconds s)"
        passed=$((passed + 1))
    else
        echo "$name: rejected, see $out/$name.log"
        grep -E '^FAIL|Error' $out/$name.log | head -5
        failed=$((failed + 1))
    fi
done

for name in $cases; do
    read status seconds < $out/$name.status
    if [ $status -eq 0 ]; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q -E "${expected[$name]}" $out/$name.log; then
        echo "$name: rejected as expected ($seconds s): $(grep -m1 -o -E "${expected[$name]}.*" $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $out/$name.log"
        grep -E '^FAIL|Error' $out/$name.log | head -5
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
