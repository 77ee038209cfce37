#!/bin/bash
# The route session of a repair or ECO round (flow/eco_route.tcl), for the round folder DIR, which is also
# ECO_DIR. The detailed route of a routed database can stop with DRT-1231 on a pin that has no access point,
# on a net that the round did not change: in backend-15's first repair round it stopped on an SI pin after
# five minutes. The pin is then written to DIR/access_pins.txt, whose nets lose their wires as well, and the
# session runs again from the round's database, at most access_attempts times in all. Any other failure, or
# the same pin twice, stops the round.
# Usage: flow/eco_route.sh DIR ROUTE_THREADS
set -uo pipefail
dir=$1
route_threads=$2
access_attempts=5
rm -f $dir/access_pins.txt
for attempt in $(seq 1 $access_attempts); do
    if stdbuf -oL openroad -no_init -exit -threads $route_threads -log $dir/eco_route.log flow/eco_route.tcl \
        > $dir/eco_route.out; then
        exit 0
    fi
    pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $dir/eco_route.log | head -1 | awk '{print $3}')
    if [ -z "$pin" ]; then
        echo "eco_route: the route session failed (see $dir/eco_route.log)" >&2
        exit 1
    fi
    if [ -f $dir/access_pins.txt ] && grep -qxF -- "$pin" $dir/access_pins.txt; then
        echo "eco_route: $pin has no access point again after its net lost its wires" >&2
        exit 1
    fi
    echo "$pin" >> $dir/access_pins.txt
    cp $dir/eco_route.log $dir/eco_route_attempt$attempt.log
    echo "eco_route: attempt $attempt stopped on $pin, which has no access point; its net is routed again too" >&2
done
echo "eco_route: $access_attempts attempts stopped on pins without an access point" >&2
exit 1
