#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/checks/four_state_cases
mkdir -p $out

# The copy of the register port leaves busy out of reset, so reg_ack is unknown once the resets end.
scripts/four_state_sim.sh --substitute tests/cases/rre_reg_port.sv --out $out/reg_port > $out/reg_port.log 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "reg_port: accepted, but must fail"
    exit 1
elif grep -q "ns: reg_ack is x" $out/reg_port.log; then
    echo "reg_port: rejected as expected: $(grep -m1 'ns: reg_ack is x' $out/reg_port.log)"
else
    echo "reg_port: rejected for another reason, see $out/reg_port.log"
    exit 1
fi
