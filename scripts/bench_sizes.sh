#!/usr/bin/env bash
# the testbench built with CORRELATORS defined as each size, run on the cases generated for that size
set -uo pipefail

sizes=${SIZES:-4 5}
cases=${SIZE_CASES:-nominal carrier_windows registers collisions}
out=${BENCH_SIZES_OUT:-build/bench_sizes}
threads=${THREADS:-3}
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# sources, bench top and clock period as the design file gives them
design() {
  python3 -c "import json, sys; d = json.load(open('designs/psync.json')); print($1)"
}
mapfile -t rtl < <(design "'\n'.join(d['files'])")
mapfile -t bench < <(design "'\n'.join(d['bench']['files'])")
top=$(design "d['bench']['top']")
period=$(design "d['clocks'][0]['period_ns']")

models=(tb/kit_cells.sv tb/delay_cell.sv)
for macro in 2P_256x32 2P_512x32 1P_256x32 1P_256x64 1P_512x64; do
  models+=("$kit/RM_IHPSG13_${macro}_c2_bm_bist.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    echo "bench-sizes: FAIL $file is missing"
    exit 1
  fi
done

status=0
for size in $sizes; do
  start=$(date +%s)
  folder="tests/cases/size$size"
  work="$out/size$size"
  mkdir -p "$work"
  passed=0
  checks=0
  failed=""

  # same options as the sign-off command's bench build, with the size defined
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DCORRELATORS="$size" \
      --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/obj" -o bench -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
    echo "bench-sizes: CORRELATORS = $size FAIL, the build failed (see $work/build.log)"
    status=1
    continue
  fi

  for name in $cases; do
    log="$work/$name.log"
    if [ ! -f "$folder/$name/params.hex" ]; then
      failed="$failed $name(missing)"
      continue
    fi
    "$work/obj/bench" +verilator+seed+1 +cases="$folder" +test="$name" +period_ns="$period" > "$log" 2>&1
    code=$?
    count=$(sed -n "s/^BENCH SUMMARY .*: \([0-9]*\) checks, .*/\1/p" "$log" | tail -1)
    checks=$((checks + ${count:-0}))
    if [ "$code" -eq 0 ] && grep -qx "BENCH PASS" "$log" && \
        ! grep -q "BENCH FAIL\|BENCH CHECK FAILED\|%Error\|Assertion failed" "$log"; then
      passed=$((passed + 1))
    else
      failed="$failed $name"
      grep -m 5 "BENCH CHECK FAILED\|%Error\|Assertion failed" "$log" | sed "s/^/  $name: /"
    fi
  done

  total=$(echo $cases | wc -w)
  seconds=$(( $(date +%s) - start ))
  if [ -z "$failed" ]; then
    echo "bench-sizes: CORRELATORS = $size PASS, $passed of $total cases, $checks checks, $seconds s"
  else
    echo "bench-sizes: CORRELATORS = $size FAIL, $passed of $total cases, $checks checks, $seconds s, failed:$failed (logs in $work)"
    status=1
  fi
done
exit $status
