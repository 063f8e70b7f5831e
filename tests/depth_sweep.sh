#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tb
depths=${DEPTHS:-"3 4 5 6"}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench="$root/tb/hbm_ref_pkg.sv $root/tb/hbm_bench_pkg.sv $root/tb/axil_master.sv $root/tb/hbm_strip_tb.sv"
runs=("+test=workload +seed=1" "+test=phase +seed=9" "+test=slip +seed=10")

if [ ! -f "$cells" ]; then
  echo "FAIL: no cell models at $cells"
  exit 1
fi

status=0
for depth in $depths; do
  dir=$work/depth_$depth
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/*.sv "$dir/rtl/"

  # the depth is the only change to the copy
  sed -i -E "s/(localparam int FIFO_DEPTH = )[0-9]+;/\1$depth;/" "$dir/rtl/hbm_pkg.sv"
  if ! grep -q "localparam int FIFO_DEPTH = $depth;" "$dir/rtl/hbm_pkg.sv"; then
    echo "FAIL depth $depth: FIFO_DEPTH not set in hbm_pkg.sv"
    status=1
    continue
  fi

  # packages first
  files="$(ls "$dir"/rtl/*_pkg.sv) $(ls "$dir"/rtl/*.sv | grep -v '_pkg\.sv$')"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module hbm_strip_tb "$cells" $files $bench \
       -Mdir "$dir/obj" > "$dir/build.log" 2>&1; then
    echo "FAIL depth $depth: build, see $dir/build.log"
    status=1
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$dir/$name.log
    (cd "$root" && "$dir/obj/Vhbm_strip_tb" $run +period_ns=0.941176) > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      echo "pass depth $depth $run: $(grep FIGURE "$log" | tr '\n' ' ')"
    else
      echo "FAIL depth $depth $run: $last (see $log)"
      status=1
    fi
  done
done
exit $status
