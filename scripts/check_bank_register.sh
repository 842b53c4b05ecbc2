#!/bin/sh
# The bank-less-length register must survive synthesis: the base design debits
# the bank from it, and the strict lending rule will compare it with the class
# threshold without new flops.
netlist=$1
if [ ! -s "$netlist" ]; then
  echo "bank register: no netlist at $netlist" >&2
  exit 1
fi
count=$(grep -o 'u_policer\.u_update\.bank_base\[[0-9]*\]\$_[A-Z0-9_]*' "$netlist" | sort -u | wc -l)
if [ "$count" -ne 32 ]; then
  echo "bank register: $count of 32 flops of u_policer.u_update.bank_base in $netlist" >&2
  exit 1
fi
echo "bank register: 32 flops of u_policer.u_update.bank_base in the synthesized netlist"
