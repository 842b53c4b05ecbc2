#!/bin/bash
# Four-state simulation of orontes_tm in Icarus; fails on an unknown control output
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench/xcheck
mkdir -p "$out"
cd "$root"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "xcheck: PDK_ROOT is not set"
  exit 1
fi
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# Icarus needs the macro's memory declared before the access messages that
# read it, so each model is used from a copy with that line moved up
models=""
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  if [ ! -f "$sram/$macro.v" ]; then
    echo "xcheck: no model $sram/$macro.v"
    exit 1
  fi
  awk '/^reg \[DATA_WIDTH-1:0\] +mem / { next }
       { print }
       /parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
      "$sram/$macro.v" > "$out/$macro.v"
  if ! grep -q '^  reg \[DATA_WIDTH-1:0\] mem ' "$out/$macro.v"; then
    echo "xcheck: cannot reorder $macro.v"
    exit 1
  fi
  models="$models $out/$macro.v"
done

# The bench goes first: its timescale then also covers the macro models, whose
# read delays would otherwise count in seconds
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s orontes_tm_xcheck_tb \
     tests/xcheck/orontes_tm_xcheck_tb.sv \
     $files $models \
     tb/models/sky130_fd_sc_hd__sdlclkp_1.v > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "xcheck: build failed"
  exit 1
fi

# The macro models print every access, so only our own lines are kept
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep -v -e ' Reading ' -e ' Writing ' "$out/run.log" | tail -20
# An RTL assertion that fails prints an error and lets the run go on
errors=$(grep -c -e '^ERROR: ' -e 'Assertion failed' "$out/run.log")
if [ "$errors" -ne 0 ]; then
  grep -m 3 -e '^ERROR: ' -e 'Assertion failed' "$out/run.log"
  echo "xcheck: $errors assertion errors"
fi
if [ $status -ne 0 ] || [ "$errors" -ne 0 ] || ! tail -n 5 "$out/run.log" | grep -q '^XCHECK PASS$'; then
  echo "xcheck: failed (log in $out/run.log)"
  exit 1
fi
