#!/bin/bash
# Scan shift simulation of every chain in a placed database (or its netlist)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/scan_sim
start=$SECONDS

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: scan_shift.sh DATABASE.odb | NETLIST.v"
  echo "scan shift: FAIL (no input)"
  exit 1
fi
input=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
if [ -z "${PDK_ROOT:-}" ]; then
  echo "scan shift: FAIL (PDK_ROOT is not set)"
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: FAIL (no cell models $file)"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/chains.vh" "$out/scan_shift.vvp" "$out/run.log"
cd "$root"

# Netlist
case $input in
  *.odb)
    netlist=$out/orontes_tm.v
    rm -f "$netlist"
    if ! SCAN_ODB=$input SCAN_NETLIST=$netlist \
         openroad -no_init -no_splash -exit -threads 4 tests/scan/write_netlist.tcl \
         > "$out/netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
      cat "$out/netlist.log"
      echo "scan shift: FAIL (no netlist from $input)"
      exit 1
    fi
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    echo "scan shift: FAIL ($input is neither .odb nor .v)"
    exit 1
    ;;
esac

# Chains traced from scan_in to scan_out
if ! python3 tests/scan/trace_chains.py "$netlist" "$out/chains"; then
  echo "scan shift: FAIL (chains do not trace)"
  exit 1
fi

# Kit cell models with a unit delay on every flop output, so that flops
# behind a clock gate (one delta later) still see the old data
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" -o "$out/scan_shift.vvp" -s scan_shift_tb \
     tests/scan/scan_shift_tb.v "$netlist" tests/scan/sram_blackbox.v \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1; then
  grep -iv warning "$out/build.log" | head -20
  echo "scan shift: FAIL (simulation does not build, see $out/build.log)"
  exit 1
fi

# Shift
vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
grep -E '^chain ' "$out/run.log"
flops=$(awk '{ sum += $2 } END { print sum + 0 }' "$out/chains.txt")
chains=$(wc -l < "$out/chains.txt")
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS$' "$out/run.log"; then
  grep -E '^SCAN FAIL' "$out/run.log"
  echo "scan shift: FAIL ($chains chains, $flops flops, log in $out/run.log)"
  exit 1
fi
echo "scan shift: PASS ($chains chains, $flops flops, $((SECONDS - start)) s)"
