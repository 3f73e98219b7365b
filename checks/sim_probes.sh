#!/usr/bin/env bash
set -euo pipefail
netlist="$1"
target="$2"
test -s "$netlist"
mkdir -p "$(dirname "$target")"

# divided clock roots: hierarchical in a synthesized netlist, flat names in one written from a database
if grep -q '^module \\\?psync_clkgen' "$netlist"; then
  printf '`define DIVIDER_SMP dut.u_clkgen.clock_smp\n`define DIVIDER_LOOP dut.u_clkgen.clock_loop\n' > "$target"
elif grep -q 'u_clkgen/u_smp_mux/u_cell ' "$netlist"; then
  printf '`define DIVIDER_SMP dut.\\u_clkgen/u_smp_mux/u_cell .X\n' > "$target"
  printf '`define DIVIDER_LOOP dut.\\u_clkgen/u_loop_mux/u_cell .X\n' >> "$target"
else
  echo "no clock muxes of psync_clkgen in $netlist" >&2
  exit 1
fi

# the domain resets that the divider bench judges at each div_sync: nets of the top in either netlist
for net in reset_smp_n reset_loop_n; do
  if ! grep -Eq "(wire|\\.Y|\\.X|\\.Q)[ (]*\\b$net\\b" "$netlist"; then
    echo "no net $net in $netlist" >&2
    exit 1
  fi
done
