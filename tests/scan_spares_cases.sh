#!/bin/bash
# Spare flops against the chain stitching (flow/stitch.tcl on the placed database) and the reorder after the
# tree (flow/restitch.tcl on the stitched one): a spare with the prefix is left off the chains, and a spare
# without it or a chain member with it stops the run.
set -u
cd "$(dirname "$0")/.."
root=$PWD
build=build/flow
out=$build/cases/scan_spares
threads=${FLOW_THREADS:-4}
openroad="openroad -no_init -exit -threads $threads"
prefix=${SPARE_PREFIX:?SPARE_PREFIX is not set; make passes it from flow/setup.tcl}
rm -rf $out
mkdir -p $out
passed=0
failed=0

for file in $build/place.odb $build/scan.odb $build/reports/scan_chains.txt; do
    if [ ! -f $file ]; then
        echo "scan_spares_cases: FAIL $file is missing"
        exit 1
    fi
done

# make_case NAME BASE SCRIPT [SPARE_NAME]
make_case() {
    CASE_ODB=$2 CASE_OUT=$out/$1.odb CASE_SPARE_NAME=${4:-} $openroad tests/cases/$3.tcl > $out/$1.make.log 2>&1
}

# judge NAME STATUS EXPECTED: an empty EXPECTED means the run must pass.
judge() {
    local name=$1 status=$2 expected=$3 log=$out/$1.log
    if [ -z "$expected" ]; then
        if [ $status -eq 0 ]; then
            echo "$name: accepted"
            passed=$((passed + 1))
        else
            echo "$name: rejected, but must pass, see $log"
            failed=$((failed + 1))
        fi
    elif [ $status -eq 0 ]; then
        echo "$name: accepted, but must fail"
        failed=$((failed + 1))
    elif grep -q "$expected" $log; then
        echo "$name: rejected as expected: $(grep -m1 -o "$expected.*" $log)"
        passed=$((passed + 1))
    else
        echo "$name: rejected for another reason, see $log"
        failed=$((failed + 1))
    fi
}

# STITCH
# Each run has a sandbox whose build folder holds the case as its placed database.
stitch_case() {
    local name=$1 expected=$2 sandbox=$out/$1.sandbox
    rm -rf $sandbox
    mkdir -p $sandbox/build/flow/reports
    ln -s $root/flow $sandbox/flow
    ln -s $root/constraints $sandbox/constraints
    ln -s $root/$out/$name.odb $sandbox/build/flow/place.odb
    (cd $sandbox && timeout 1800 $openroad flow/stitch.tcl) > $out/$name.log 2>&1
    local status=$?
    if [ -z "$expected" ] && [ $status -eq 0 ]; then
        local listed=$(awk '!/^#/ { total += $2 } END { print total }' $sandbox/build/flow/reports/scan_chains.txt)
        if ! grep -q "^stitch: 1 spare flops left off the chains" $out/$name.log || grep -q "${prefix}case_flop" $sandbox/build/flow/reports/scan_chains.txt; then
            echo "$name: the spare flop was not left off the chains, see $out/$name.log"
            failed=$((failed + 1))
            return
        fi
        echo "$name: $listed flops on the chains"
    fi
    judge $name $status "$expected"
}

make_case stitch_spare $build/place.odb spare_flop ${prefix}case_flop &&
    stitch_case stitch_spare ""
make_case stitch_unnamed_spare $build/place.odb spare_flop extra_flop &&
    stitch_case stitch_unnamed_spare "stitch: extra_flop has a tied clock but not the spare prefix $prefix"
make_case stitch_prefixed_member $build/place.odb prefixed_chain_flop &&
    stitch_case stitch_prefixed_member "stitch: ${prefix}reg_ack_reg has the spare prefix $prefix but its clock is not tied"

# RESTITCH
restitch_case() {
    local name=$1 expected=$2
    CASE_ODB=$out/$name.odb timeout 1800 $openroad tests/restitch_session.tcl > $out/$name.log 2>&1
    judge $name $? "$expected"
}

make_case restitch_spare $build/scan.odb spare_flop ${prefix}case_flop &&
    restitch_case restitch_spare ""
make_case restitch_unnamed_spare $build/scan.odb spare_flop extra_flop &&
    restitch_case restitch_unnamed_spare "restitch: [0-9]* flops on chains, [0-9]* scan flops in the design besides 0 spare flops"
make_case restitch_prefixed_member $build/scan.odb prefixed_chain_flop &&
    restitch_case restitch_prefixed_member "restitch: chain [0-9]* holds ${prefix}reg_ack_reg, which has the spare prefix $prefix"

for name in stitch_spare stitch_unnamed_spare stitch_prefixed_member restitch_spare restitch_unnamed_spare restitch_prefixed_member; do
    if [ ! -f $out/$name.odb ]; then
        echo "$name: could not build the case, see $out/$name.make.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
