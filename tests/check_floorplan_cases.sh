#!/bin/bash
set -u
cd "$(dirname "$0")/.."
stage=${1:-place}
build=build/flow
declare -A expected
case $stage in
    place)
        cases=$build/cases
        expected=(
            [moved_pin]='port rsp_tdata\[5\] is on the west edge, not east'
            [mirrored_macro]='is MY, not R0'
            [abutting_macro]='u_data_hi.u_macro is neither flush with the north edge nor 2.16 um under another macro'
            [cell_in_keepout]='lies in the keep-out'
            [wire_on_m8]='signal net cpl_tdata\[0\] uses M8'
            [wire_in_keepout]='signal net rsp_tdata\[0\] is routed in the keep-out on M4'
            [grown_die]='die is 0.00 0.00 343.44 203.04, not 0 0 341.28 203.04'
            [trimmed_core]='core is 2.16 2.16 339.12 200.61, not 2.16 2.16 339.12 200.88'
            [spare_flop]='flop extra_flop has a tied clock but not the spare prefix spare_'
            [prefixed_chain_flop]='spare spare_reg_ack_reg input CLK is not on a spare tie cell of its own'
        )
        ;;
    final)
        cases=$build/cases/final
        expected=(
            [wire_on_m8]='signal net cpl_tdata\[0\] uses M8'
            [wire_in_keepout]='signal net rsp_tdata\[0\] is routed in the keep-out on M4'
            [grown_die]='die is 0.00 0.00 343.44 203.04, not 0 0 341.28 203.04'
            [trimmed_core]='core is 2.16 2.16 339.12 200.61, not 2.16 2.16 339.12 200.88'
            [spare_flop]='flop extra_flop has a tied clock but not the spare prefix spare_'
            [prefixed_chain_flop]='spare spare_reg_ack_reg input CLK is not on a spare tie cell of its own'
        )
        ;;
    *)
        echo "unknown stage $stage"
        exit 1
        ;;
esac
mkdir -p $cases
openroad="openroad -no_init -exit -threads ${FLOW_THREADS:-8}"
passed=0
failed=0

# The wire cases mean something only if the clean run read routed wires.
if CHECK_ODB=$build/$stage.odb $openroad scripts/check_floorplan.tcl > $cases/clean.log 2>&1; then
    if [ $stage = final ] && ! grep -q '^routed signal nets [1-9]' $cases/clean.log; then
        echo "clean: accepted, but no routed wire was read, see $cases/clean.log"
        failed=$((failed + 1))
    else
        echo "clean: accepted"
        passed=$((passed + 1))
    fi
else
    echo "clean: rejected, see $cases/clean.log"
    failed=$((failed + 1))
fi

for name in "${!expected[@]}"; do
    odb=$cases/$name.odb
    log=$cases/$name.log
    # spare_flop adds a flop with tied inputs under this name, which lacks the spare prefix.
    if ! CASE_ODB=$build/$stage.odb CASE_OUT=$odb CASE_SPARE_NAME=extra_flop $openroad tests/cases/$name.tcl \
        > $cases/$name.make.log 2>&1; then
        echo "$name: could not build the case"
        failed=$((failed + 1))
        continue
    fi
    if CHECK_ODB=$odb $openroad scripts/check_floorplan.tcl > $log 2>&1; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q "FAIL .*${expected[$name]}" $log; then
        echo "$name: rejected as expected"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
