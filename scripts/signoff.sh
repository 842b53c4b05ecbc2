#!/usr/bin/env bash
# Sign-off of the final database: the signoff command in both modes, then the
# project's own scripts (scan shift through every chain, clock tree skew and
# insertion at both corners, utilization and outline). Prints one closing
# line with the counts; the command's verdict is its last line, and its figures
# go to runs/signoff.csv (--record). SIGNOFF_JOBS sets its cores (12).
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/sky130hd/orontes_tm/base
logs=build/signoff_scripts
mkdir -p $logs
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "signoff.sh: $1 passed"
    passed=$((passed + 1))
  else
    echo "signoff.sh: $1 FAILED (exit $2, log $logs/$1.log)"
    failed=$((failed + 1))
  fi
}

signoff run signoff/orontes_tm.toml --record -j "${SIGNOFF_JOBS:-12}" > $logs/signoff.log 2>&1
record signoff $?
tail -n 1 $logs/signoff.log

bash scripts/scan_shift.sh $results/6_final.odb > $logs/scan_shift.log 2>&1
record scan_shift $?

bash scripts/clock_tree_check.sh $results/6_final.odb build/flow/lib $logs > $logs/clock_tree.log 2>&1
record clock_tree $?
grep -v '^clock_tree_check.sh' $logs/clock_tree.log

openroad -no_init -no_splash -exit -threads 4 -python scripts/utilization.py $results/6_final.odb \
  > $logs/utilization.log 2>&1
record utilization $?
grep '^utilization:' $logs/utilization.log

echo "signoff.sh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
