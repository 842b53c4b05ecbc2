#!/usr/bin/env bash
# CI steps: RTL checks and the Icarus reset check beside the flow through
# global placement; prints one closing line with the counts
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "ci: $1 passed"
    passed=$((passed + 1))
  else
    echo "ci: $1 FAILED (exit $2, log build/ci/$1.log)"
    failed=$((failed + 1))
  fi
}

# Sign-off's function checks and the four-state reset simulation run beside the flow
signoff run signoff/orontes_tm.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > build/ci/function.log 2>&1 &
function_job=$!
bash tests/xcheck/run.sh > build/ci/xcheck.log 2>&1 &
xcheck_job=$!

make ci-flow > build/ci/flow.log 2>&1
record flow $?

wait $xcheck_job
record xcheck $?

wait $function_job
record function $?

tail -n 12 build/ci/function.log
tail -n 20 build/ci/flow.log
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
