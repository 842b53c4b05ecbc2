#!/bin/sh
# CI: the placed design under each mode's constraints
odb=$1
out=$2
sdc_dir=${3:-constraints}
status=0
mkdir -p "$out"
for mode in func shift; do
  log=$out/constraints_$mode.log
  failed=$status
  if ! CHECK_ODB=$odb CHECK_SDC=$sdc_dir/$mode.sdc \
      openroad -no_init -no_splash -exit -threads 4 scripts/check_constraints.tcl > "$log" 2>&1 \
      || ! grep -q '^CHECK DONE' "$log"; then
    echo "constraints: $mode did not run, see $log"
    status=1
    continue
  fi

  # Any warning while the SDC is read means a constraint that matches nothing
  if sed -n '/^SDC BEGIN/,/^SDC END/p' "$log" | grep -E '\[(WARNING|ERROR)|^Warning|^Error'; then
    echo "constraints: $mode: the SDC reads with warnings"
    status=1
  fi

  # check_setup reports unconstrained endpoints, unclocked registers and loops
  if sed -n '/^SDC END/,/^CHECK DONE/p' "$log" | grep -iE 'warning|unconstrained|no clock|loop'; then
    echo "constraints: $mode: check_setup found problems"
    status=1
  fi
  [ $status -eq $failed ] && echo "constraints: $mode clean"
done
exit $status
