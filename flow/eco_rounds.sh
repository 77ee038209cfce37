#!/bin/bash
# The ECO of rre_eco in rounds (make eco): the rounds of flow/fix.sh, with the ECO procedures on the updated
# kit (ECO_LEVEL=rre_eco), from rre's final database. The first round swaps the banned cells, and its route
# stage always runs, since it also writes the fill and the views; a later round starts from the extraction
# of the earlier one's route at the new capacitance. The rounds end after a round that changes no net or
# after ROUNDS.
# flow/fix.sh stays as rre's final database was built with it.
# Usage: flow/eco_rounds.sh THREADS ROUTE_THREADS ROUNDS
set -euo pipefail
threads=$1
route_threads=$2
rounds=$3
base=build/eco
start=build/flow/final.odb
rm -rf $base/round* $base/changed_instances.tsv $base/final.*
mkdir -p $base
export ECO_LEVEL=rre_eco

session() {
    local log=$1 script=$2
    openroad -no_init -exit -threads $threads -log $dir/$log.log flow/$script > /dev/null
}

for round in $(seq 1 $rounds); do
    dir=$base/round$round
    mkdir -p $dir/reports
    export ECO_DIR=$dir ECO_START=$start
    ECO_EXTRACT_ODB=$start ECO_EXTRACT_SPEF=$dir/start.spef session start_extract eco_extract.tcl
    session eco eco.tcl
    ECO_STEP=TT ECO_CORNER=TT ECO_REPAIRS=hold ECO_FROM=$dir/eco_SS.odb ECO_TO=$dir/eco_TT.odb session eco_TT eco_corner.tcl
    ECO_STEP=FF ECO_CORNER=FF ECO_REPAIRS=hold ECO_FROM=$dir/eco_TT.odb ECO_TO=$dir/eco_FF.odb session eco_FF eco_corner.tcl
    ECO_STEP=SS_last ECO_CORNER=SS ECO_REPAIRS="design setup hold" ECO_FROM=$dir/eco_FF.odb ECO_TO=$dir/eco_SS_last.odb \
        session eco_SS_last eco_corner.tcl
    ECO_CORNER=SS ECO_FROM=$dir/eco_SS_last.odb ECO_TO=$dir/slew_SS.odb session slew_SS slew_patch.tcl
    ECO_CORNER=FF ECO_FROM=$dir/slew_SS.odb ECO_TO=$dir/eco.odb session slew_FF slew_patch.tcl
    cat $dir/reports/eco_SS.txt $dir/reports/eco_TT.txt $dir/reports/eco_FF.txt $dir/reports/eco_SS_last.txt \
        $dir/reports/slew_patch_SS.txt $dir/reports/slew_patch_FF.txt | sed "s/^/eco: round $round: /"
    grep -h '^eco: ' $dir/eco.log | sed "s/^/eco: round $round: /"
    changed=$(grep -v '^#' $dir/changed_instances.tsv | tail -n +2 | grep -c . || true)
    nets=$(sort -u $dir/rerouted_nets.txt | grep -c . || true)
    echo "eco: round $round: $changed changed instances, $nets nets to route again"
    if [ $round -eq 1 ]; then
        cp $dir/changed_instances.tsv $base/changed_instances.tsv
    else
        grep -v '^#' $dir/changed_instances.tsv | tail -n +2 >> $base/changed_instances.tsv || true
    fi
    if [ $changed -eq 0 ] && [ $round -gt 1 ]; then
        echo "eco: round $round changed nothing; the rounds end"
        break
    fi

    # ROUTE, FILL AND VIEWS
    # A round of flavor swaps alone changes no net: the route stage then skips the detailed route but still
    # fills and writes the views, so that the database holds every swap that the list names. The session
    # holds a lock that a scheduler can also take around the sign-off runs, to keep their memory apart.
    lock=${HEAVY_LOCK:-build/heavy.lock}
    mkdir -p "$(dirname "$lock")"
    flock "$lock" flow/eco_route.sh $dir $route_threads
    grep '^eco_route:' $dir/eco_route.log | sed "s/^/eco: round $round: /"
    start=$dir/final.odb
    for view in odb def v spef; do cp $dir/final.$view $base/final.$view; done
    if [ $nets -eq 0 ]; then
        echo "eco: round $round changed no net; the rounds end"
        break
    fi
done
