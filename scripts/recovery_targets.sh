#!/bin/bash
# Usage: scripts/recovery_targets.sh CELL_CLASSES_TSV CLOCK_ARRIVALS_TSV
# The release 1.1 targets that the sign-off command does not judge, read from the reports of
# scripts/cell_classes.tcl and scripts/clock_arrivals.sh on the final database.
set -u
classes=$1
arrivals=$2
status=0

# BARS
hold_cells_max=2000
cells_max=70000
arrival_window_ps=10.0
declare -A release_1_0_mean=([SS]=476.0 [TT]=357.8 [FF]=291.1)   # backend-11, extracted final database

for file in "$classes" "$arrivals"; do
    [ -s "$file" ] || { echo "recovery_targets: FAIL $file is missing or empty"; exit 1; }
done

figure() {
    awk -F'\t' -v class="$1" '$1 == class && $2 == "total" { print $3; found = 1 } END { if (!found) exit 1 }' "$classes"
}

hold_cells=$(figure "hold cells") || { echo "recovery_targets: FAIL no hold cell total in $classes"; exit 1; }
cells=$(figure "cells without macros, taps and fill") || { echo "recovery_targets: FAIL no cell total in $classes"; exit 1; }
spares=$(figure "spare cells") || { echo "recovery_targets: FAIL no spare cell total in $classes"; exit 1; }
function_cells=$((cells - spares))

if [ "$hold_cells" -le $hold_cells_max ]; then
    echo "recovery_targets: hold cells $hold_cells, at most $hold_cells_max: passed"
else
    echo "recovery_targets: FAIL hold cells $hold_cells, at most $hold_cells_max"
    status=1
fi
if [ $function_cells -le $cells_max ]; then
    echo "recovery_targets: cells $function_cells without spares and their ties ($spares), at most $cells_max: passed"
else
    echo "recovery_targets: FAIL cells $function_cells without spares and their ties ($spares), at most $cells_max"
    status=1
fi

# MEAN CLK REGISTER ARRIVAL
for corner in SS TT FF; do
    mean=$(awk -F'\t' -v corner=$corner '$1 == corner { print $4; found = 1 } END { if (!found) exit 1 }' "$arrivals") \
        || { echo "recovery_targets: FAIL no $corner line in $arrivals"; exit 1; }
    reference=${release_1_0_mean[$corner]}
    if awk -v a="$mean" -v b="$reference" -v w=$arrival_window_ps 'BEGIN { d = a - b; exit !(d <= w && d >= -w) }'; then
        echo "recovery_targets: mean arrival at $corner $mean ps, release 1.0 $reference ps: passed"
    else
        echo "recovery_targets: FAIL mean arrival at $corner $mean ps, release 1.0 $reference ps, more than $arrival_window_ps ps apart"
        status=1
    fi
done
exit $status
