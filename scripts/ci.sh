#!/bin/bash
# Runs the landing checks in order and prints one verdict line each.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -30 "build/ci/$name.log"
  fi
}

mkdir -p build/ci

step function signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step flow make flow-checks FLOW_THREADS=8
step floorplan make check-floorplan check-floorplan-test FLOW_THREADS=8
step early make early-signoff FLOW_THREADS=8
step flow-cases bash tests/flow_checks_cases.sh
step change-list make check-changes-test
step recovery-cases make recovery-targets-test

grep -h "SIGNOFF" build/ci/function.log build/ci/early.log 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
