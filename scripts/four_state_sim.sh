#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${FOUR_STATE_DIR:-build/checks/four_state}
# Each --substitute file replaces the design file of the same name, so that a bad copy can be shown to fail.
substitutes=()
while [ $# -gt 0 ]; do
    case $1 in
        --substitute) substitutes+=("$2"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "four_state_sim: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "four_state_sim: FAIL $*" >&2
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v jq > /dev/null || fail "jq is not installed"
mkdir -p "$out"

# DESIGN FILES
listed=$(jq -r '.files[]' design.json) || fail "design.json cannot be read"
files=()
for file in $listed; do
    for substitute in "${substitutes[@]}"; do
        if [ "$(basename "$substitute")" = "$(basename "$file")" ]; then
            file=$substitute
        fi
    done
    [ -f "$file" ] || fail "$file is missing"
    files+=("$file")
done
[ ${#files[@]} -gt 0 ] || fail "design.json gives no files"
for substitute in "${substitutes[@]}"; do
    [[ " ${files[*]} " == *" $substitute "* ]] || fail "$substitute replaces no design file"
done

# COMPILE
# Icarus cannot parse the concurrent assertions, which sit outside SYNTHESIS.
if ! iverilog -g2012 -DSYNTHESIS -s rre_four_state_tb -o "$out/rre_four_state.vvp" \
        tb/macros/*.sv tb/cells/*.sv "${files[@]}" tests/rre_four_state_tb.sv > "$out/compile.log" 2>&1; then
    cat "$out/compile.log" >&2
    fail "the design does not compile under Icarus"
fi

# SIMULATE
start=$(date +%s)
timeout 600 vvp -n "$out/rre_four_state.vvp" > "$out/sim.log" 2>&1
status=$?
echo "four_state_sim: $(( $(date +%s) - start )) s of simulation, log $out/sim.log"
[ $status -eq 124 ] && fail "the simulation ran past 600 s"
grep -v '^FOUR-STATE' "$out/sim.log" | head -20
verdict=$(grep '^FOUR-STATE' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict (exit $status)"
echo "$verdict"
[ $status -eq 0 ] || fail "vvp exited with $status"
[[ $verdict == "FOUR-STATE PASS"* ]] || fail "an output of rre is unknown after reset"
