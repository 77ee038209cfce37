#!/bin/bash
# Usage: tests/cases/scan_unnamed_spare.sh NETLIST CHAIN_REPORT OUTPUT
# Adds a spare flop, every input tied low, under a name without the spare prefix.
set -euo pipefail
netlist=$1
output=$3

awk '
    /^endmodule/ && !added {
        print " SDFHx1_ASAP7_75t_L extra_flop (.CLK(1'"'"'b0),"
        print "    .D(1'"'"'b0),"
        print "    .QN(),"
        print "    .SE(1'"'"'b0),"
        print "    .SI(1'"'"'b0));"
        added = 1
    }
    { print }
    END { if (!added) exit 1 }
' "$netlist" > "$output"
