#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tests/rtl_fault.sh"
work=$root/build/verify/fifo
rtl=$root/rtl
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
depths=${DEPTHS:-"3 4 6"}
phases=${PHASES:-"0 1 40 75 110 149 300 470 700 940"}
seeds=${SEEDS:-"1 2 3"}
miss_phase=75
# A listed miss that passes fails the check, as does a failing case off the list.
known_misses=${KNOWN_MISSES-slot_slip}

if [ "${1:-}" = "--fault" ] && [ -n "${2:-}" ]; then
  work=$root/build/verify/fifo_$2
  copy_with_fault "$work" "$2"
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

passed() {
  [ "$2" -eq 0 ] && [ "$(grep -v '^- ' "$1" | tail -1)" = "FIFO TEST PASS" ] \
    && ! grep -q 'ERROR\|%Error\|Assertion failed' "$1"
}

start=$SECONDS
runs=0
failed=0
misses=0
declare -A case_status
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
      if passed "$log" $status; then
        echo "pass seed $seed: $summary"
      else
        echo "FAIL seed $seed: ${summary:-no summary}, see $log"
        grep -m 5 'ERROR\|%Error\|Assertion failed' "$log" | sed 's/^/  /'
        failed=$((failed + 1))
      fi
    done
  done

  # The one-slot slip of Interface, section FIFO slips, and its twin without
  # a slip. While the slip is a known miss, the reader must see the same
  # trace in both.
  for name in slot_slip slot_jitter; do
    rm -rf "$dir/$name"
    mkdir -p "$dir/$name"
    (cd "$dir/$name" && "$dir/obj/fifo_tb" +phase=$miss_phase +case=$name +trace > run.log 2>&1)
    case_status[$name]=$?
    runs=$((runs + 1))
  done
  slip_log=$dir/slot_slip/run.log
  twin_log=$dir/slot_jitter/run.log
  slip_trace=$dir/slot_slip/trace.txt
  twin_trace=$dir/slot_jitter/trace.txt
  if ! passed "$twin_log" ${case_status[slot_jitter]}; then
    echo "FAIL slot_jitter: $(grep '^depth ' "$twin_log"), see $twin_log"
    failed=$((failed + 1))
  elif [[ " $known_misses " != *" slot_slip "* ]]; then
    if passed "$slip_log" ${case_status[slot_slip]}; then
      echo "pass slot_slip: $(grep '^depth ' "$slip_log")"
    else
      echo "FAIL slot_slip: $(grep '^depth ' "$slip_log"), see $slip_log"
      grep -m 5 'ERROR\|%Error\|Assertion failed' "$slip_log" | sed 's/^/  /'
      failed=$((failed + 1))
    fi
  elif passed "$slip_log" ${case_status[slot_slip]}; then
    echo "FAIL slot_slip: the listed miss is now reported, take it off KNOWN_MISSES"
    failed=$((failed + 1))
  elif [ ! -s "$slip_trace" ] || ! cmp -s "$slip_trace" "$twin_trace"; then
    echo "FAIL slot_slip: the reader's trace differs from its twin's, see $slip_trace"
    failed=$((failed + 1))
  elif [ ${case_status[slot_slip]} -eq 0 ] && [ "$(grep -c 'ERROR' "$slip_log")" -eq 1 ] \
       && grep -q '^ERROR one-slot write clock stop not reported' "$slip_log" \
       && ! grep -q '%Error\|Assertion failed' "$slip_log"; then
    echo "KNOWN MISS: $(grep '^depth ' "$slip_log"), reader trace equal to slot_jitter's"
    misses=$((misses + 1))
  else
    echo "FAIL slot_slip: $(grep '^depth ' "$slip_log"), see $slip_log"
    grep -m 5 'ERROR\|%Error\|Assertion failed' "$slip_log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$runs runs, $failed failed, $misses known misses, $((SECONDS - start)) s"
if [ $failed -ne 0 ] || [ $runs -eq 0 ]; then
  echo "FIFO JITTER FAIL"
  exit 1
fi
if [ $misses -ne 0 ]; then
  echo "FIFO JITTER PASS, $misses known misses ($known_misses)"
else
  echo "FIFO JITTER PASS"
fi
