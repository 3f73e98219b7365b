#!/usr/bin/env bash
set -euo pipefail
source_file="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
mode=netlist
if [ "$1" = "--rtl" ]; then
  mode=rtl
  shift
fi
target="$1"

# the models are written into the build folder and nowhere else, so the kit is never touched
build=$(realpath build)
case "$(realpath -m "$target")" in
  "$build"/*) ;;
  *)
    echo "sim_cells: $target lies outside $build" >&2
    exit 1
    ;;
esac
mkdir -p "$(dirname "$target")"
temporary=$(mktemp "$target.XXXXXX")
trap 'rm -f "$temporary"' EXIT

# RTL: the kit's models without the clk_core root's delay cell, which tb/delay_cell.sv models as one scheduling
# step like the RTL registers' outputs
if [ "$mode" = rtl ]; then
  sed -e '/^module sg13g2_dlygate4sd2_1 /,/^endmodule/d' "$source_file" > "$temporary"
  removed=$(( $(grep -c '^module ' "$source_file") - $(grep -c '^module ' "$temporary") ))
  if [ "$removed" -ne 1 ] || grep -q 'module sg13g2_dlygate4sd2_1 ' "$temporary"; then
    echo "sim_cells: $removed modules left out of $source_file, expected sg13g2_dlygate4sd2_1 alone" >&2
    exit 1
  fi
  chmod 644 "$temporary"
  mv "$temporary" "$target"
  exit 0
fi

# 100 ps on every flip-flop and latch output and on the delay cells: with zero delays a register behind
# clock buffers or a clock gate samples its neighbour's new value, and the delay cell on the clk_core root
# then matches the divider's clock-to-output
sed -E \
  -e 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' \
  -e '/^module sg13g2_dlygate4sd/,/^endmodule/s/^([[:space:]]*)buf \(X, A\);/\1buf #(0.1) (X, A);/' \
  "$source_file" > "$temporary"
delayed=$(grep -c 'buf #(0.1)' "$temporary" || true)
if [ "$delayed" -ne 24 ]; then
  echo "sim_cells: $delayed delayed outputs in $source_file, expected 24" >&2
  exit 1
fi
chmod 644 "$temporary"
mv "$temporary" "$target"
