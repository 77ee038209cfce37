#!/bin/bash
# Timing repair of rre on its routed database, in rounds (make fix). Each round extracts its start, times
# and repairs one corner a session with the ECO procedures on the installed kit (ECO_LEVEL=rre), and routes
# the changed nets again. A later round starts from the extraction of the earlier one's route, which is
# closer than the estimates that a round uses for the nets it changed. The rounds end after a round that
# changes no net or after FIX_ROUNDS; build/flow/fix/fix.odb is the last round's result.
# Usage: flow/fix.sh THREADS ROUTE_THREADS ROUNDS
set -euo pipefail
threads=$1
route_threads=$2
rounds=$3
fix=build/flow/fix
rm -rf $fix
mkdir -p $fix
start=build/flow/route.odb
export ECO_LEVEL=rre

session() {
    local log=$1 script=$2
    openroad -no_init -exit -threads $threads -log $dir/$log.log flow/$script > /dev/null
}

for round in $(seq 1 $rounds); do
    dir=$fix/round$round
    mkdir -p $dir/reports
    export ECO_DIR=$dir ECO_START=$start
    ECO_EXTRACT_ODB=$start ECO_EXTRACT_SPEF=$dir/start.spef session start_extract eco_extract.tcl
    session eco eco.tcl
    ECO_STEP=TT ECO_CORNER=TT ECO_REPAIRS=hold ECO_FROM=$dir/eco_SS.odb ECO_TO=$dir/eco_TT.odb session eco_TT eco_corner.tcl
    ECO_STEP=FF ECO_CORNER=FF ECO_REPAIRS=hold ECO_FROM=$dir/eco_TT.odb ECO_TO=$dir/eco_FF.odb session eco_FF eco_corner.tcl
    ECO_STEP=SS_last ECO_CORNER=SS ECO_REPAIRS="design setup hold" ECO_FROM=$dir/eco_FF.odb ECO_TO=$dir/eco.odb \
        session eco_SS_last eco_corner.tcl
    cat $dir/reports/eco_SS.txt $dir/reports/eco_TT.txt $dir/reports/eco_FF.txt $dir/reports/eco_SS_last.txt \
        | sed "s/^/fix: round $round: /"
    changed=$(grep -v '^#' $dir/changed_instances.tsv | tail -n +2 | grep -c . || true)
    nets=$(sort -u $dir/rerouted_nets.txt | grep -c . || true)
    echo "fix: round $round: $changed changed instances, $nets nets to route again"
    if [ $changed -eq 0 ]; then
        echo "fix: round $round changed nothing; the rounds end"
        cp $start $fix/fix.odb
        break
    fi

    # A round of flavor swaps alone changes no net: the route stage skips the detailed route and
    # writes the round's database.
    flow/eco_route.sh $dir $route_threads
    grep '^eco_route:' $dir/eco_route.log | sed "s/^/fix: round $round: /"
    start=$dir/fix.odb
    cp $start $fix/fix.odb
    if [ $nets -eq 0 ]; then
        echo "fix: round $round changed no net; the rounds end"
        break
    fi
done

# One list for every round, under the first round's header
cp $fix/round1/changed_instances.tsv $fix/changed_instances.tsv
for round in $(seq 2 $rounds); do
    [ -f $fix/round$round/changed_instances.tsv ] || break
    grep -v '^#' $fix/round$round/changed_instances.tsv | tail -n +2 >> $fix/changed_instances.tsv || true
done
