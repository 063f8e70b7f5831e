#!/bin/bash
# Runs the retiming FIFO testbench with a synchronizer that resolves either
# way near the clock edge, at several depths, clk_phy phases and seeds.
# Usage: tests/fifo_jitter.sh [--fault NAME]   (NAME.patch from tests/faults)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/verify/fifo
rtl=$root/rtl
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
depths=${DEPTHS:-"3 4 6"}
phases=${PHASES:-"0 1 40 75 110 149 300 470 700 940"}
seeds=${SEEDS:-"1 2 3"}

if [ "${1:-}" = "--fault" ] && [ -n "${2:-}" ]; then
  work=$root/build/verify/fifo_$2
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"
  if ! patch -s -d "$work" -p1 < "$root/tests/faults/$2.patch"; then
    echo "FAIL: $2.patch does not apply"
    exit 1
  fi
  rtl=$work/rtl
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--fault NAME]"
  exit 2
fi

if [ ! -f "$cells" ]; then
  echo "FAIL: no cell models at $cells"
  exit 1
fi

# the testbench's synchronizer model stands in for rtl/sync_bit.sv
sources="$rtl/hbm_pkg.sv $rtl/clock_gate.sv $rtl/fifo_writer.sv $rtl/fifo_reader.sv $rtl/retiming_fifo.sv
  $root/tests/fifo/sync_bit_jitter.sv $root/tests/fifo/fifo_tb.sv $cells"

start=$SECONDS
runs=0
failed=0
for depth in $depths; do
  dir=$work/depth_$depth
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fifo_tb \
       -GDEPTH=$depth $sources --Mdir "$dir/obj" -o fifo_tb > "$dir/build.log" 2>&1; then
    echo "FAIL depth $depth: build, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi

  for phase in $phases; do
    for seed in $seeds; do
      log=$dir/phase_${phase}_seed_$seed.log
      "$dir/obj/fifo_tb" +phase=$phase +verilator+seed+$seed > "$log" 2>&1
      status=$?
      runs=$((runs + 1))
      summary=$(grep '^depth ' "$log")
      if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "FIFO TEST PASS" ] \
         && ! grep -q 'ERROR\|%Error\|Assertion failed' "$log"; then
        echo "pass seed $seed: $summary"
      else
        echo "FAIL seed $seed: ${summary:-no summary}, see $log"
        grep -m 5 'ERROR\|%Error\|Assertion failed' "$log" | sed 's/^/  /'
        failed=$((failed + 1))
      fi
    done
  done
done

echo "$runs runs, $failed failed, $((SECONDS - start)) s"
if [ $failed -ne 0 ] || [ $runs -eq 0 ]; then
  echo "FIFO JITTER FAIL"
  exit 1
fi
echo "FIFO JITTER PASS"
