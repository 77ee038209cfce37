#!/bin/bash
set -u
cd "$(dirname "$0")/.."

limit=${1:-7}
out=${LATENCY_BOUND_DIR:-build/checks/latency_bound}
rtl=${LATENCY_BOUND_RTL:-rtl}
period_ns=0.909
runs=("+test=workload" "+test=random +seed=1" "+test=backpressure")

fail() {
    echo "latency_bound: FAIL $*" >&2
    exit 1
}

[[ $limit =~ ^[0-9]+$ ]] || fail "limit '$limit' is not a cycle count"
command -v verilator > /dev/null || fail "verilator is not installed"
command -v jq > /dev/null || fail "jq is not installed"
mkdir -p "$out/logs"

# SOURCES
# The RTL is built with SYNTHESIS defined, which leaves out the release's own age stamps and its
# assertion of the bound, so the probe's figure rests on the macro wrapper ports and rsp_ alone.
design=$(jq -r '.files[]' design.json | sed "s#^rtl/#$rtl/#") || fail "design.json cannot be read"
bench=$(jq -r '.bench.files[]' design.json) || fail "design.json gives no bench files"
files=(tb/macros/*.sv tb/cells/*.sv $design $bench tb/rre_latency_probe.sv)
for file in "${files[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# BUILD
# The bench is built again only when a source changes. The C++ is compiled without optimization because
# the build takes far longer than the three runs.
binary=$out/obj/Vrre_tb
sha256sum "${files[@]}" > "$out/sources.new"
if [ -x "$binary" ] && cmp -s "$out/sources.new" "$out/sources"; then
    rm "$out/sources.new"
else
    rm -f "$out/sources"
    start=$(date +%s)
    if ! timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            -DSYNTHESIS --top-module rre_tb -j 2 --Mdir "$out/obj" -o Vrre_tb \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            "${files[@]}" > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log" >&2
        fail "the bench with the probe does not build, see $out/build.log"
    fi
    mv "$out/sources.new" "$out/sources"
    echo "latency_bound: bench built from $rtl in $(( $(date +%s) - start )) s"
fi

# RUNS
largest=-1
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log=$out/logs/$name.log
    start=$(date +%s)
    timeout 300 "$binary" $args +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    [ $status -eq 124 ] && fail "$name ran past 300 s"
    cycles=$(sed -n 's/^FIGURE staging_to_port_cycles \(-\?[0-9]\+\)$/\1/p' "$log")
    bytes=$(sed -n 's/^FIGURE staging_to_port_bytes \([0-9]\+\)$/\1/p' "$log")
    [ -n "$cycles" ] && [ -n "$bytes" ] || fail "$name gave no staging-to-port figure (exit $status), see $log"
    grep -q '^latency probe: FAIL' "$log" && fail "$name: $(grep -m1 '^latency probe: FAIL' "$log" | cut -c22-)"
    [ $status -eq 0 ] || fail "$name exited with $status, see $log"
    grep -q '^BENCH PASS$' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" \
        || fail "$name did not pass the bench, see $log"
    [ "$bytes" -gt 0 ] || fail "$name measured no payload byte"
    echo "latency_bound: $name, $cycles cycles at most over $bytes payload bytes ($seconds s)"
    sed -n 's/^latency probe: \([0-9]* beats\|largest\)/    \1/p' "$log"
    [ "$cycles" -gt $largest ] && largest=$cycles
done

# VERDICT
echo "FIGURE staging_to_port_cycles $largest"
[ $largest -le $limit ] || fail "a payload byte took $largest cycles from its staging read to the port, above the limit of $limit"
echo "latency_bound: passes, $largest cycles at most against a limit of $limit"
