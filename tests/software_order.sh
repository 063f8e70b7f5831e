#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
bench_patch=tests/software_order/hbm_strip_tb.patch
work=build/verify/software_order
tests="map_open open_unmapped"
seed=${SEED:-12}
limit=${TIME_LIMIT:-600}
fault=""

give_up() {
  echo "SOFTWARE ORDER FAIL: $1"
  exit 1
}

if [ "${1:-}" = "--fault" ] && [ -n "${2:-}" ]; then
  fault=$2
  work=build/verify/software_order_$2
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--fault NAME]"
  exit 2
fi

# patched copy
[ -f "$bench_patch" ] || give_up "no $bench_patch"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb "$work/" || give_up "cannot copy rtl/ and tb/"
patch -s -t -p1 --no-backup-if-mismatch -d "$work" < "$bench_patch" || give_up "$bench_patch does not apply"
if [ -n "$fault" ]; then
  [ -f "tests/faults/$fault.patch" ] || give_up "no tests/faults/$fault.patch"
  patch -s -t -p1 --no-backup-if-mismatch -d "$work" < "tests/faults/$fault.patch" || give_up "$fault.patch does not apply"
fi

start=$SECONDS
failed=()
for test in $tests; do
  log=$work/$test.log
  begun=$SECONDS
  timeout "$limit" make --no-print-directory software-order-sim SOFTWARE_ORDER_SRC="$work" \
    SOFTWARE_ORDER_PLUSARGS="+test=$test +seed=$seed" SOFTWARE_ORDER_LOG="$log" SIM_THREADS="${SIM_THREADS:-2}" \
    > "$work/$test.make.log" 2>&1
  status=$?

  reason=""
  if [ $status -eq 124 ]; then
    reason="time-out after $limit s"
  elif [ ! -s "$log" ]; then
    reason="no simulator log"
  elif grep -q '^BENCH FAIL' "$log"; then
    reason=$(grep -m 1 '^BENCH FAIL' "$log")
  elif grep -q ' mismatch: ' "$log"; then
    reason="$(grep -c ' mismatch: ' "$log") mismatches"
  elif grep -q '^ERROR' "$log"; then
    reason="simulator errors"
  elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    reason="no pass line"
  elif ! grep -Eq "^$test: [1-9][0-9]* trials checked$" "$log"; then
    reason="no trials checked"
  elif [ $status -ne 0 ]; then
    reason="make exit $status"
  fi

  grep "^$test " "$log" 2>/dev/null | sed 's/^/  /'
  if [ -z "$reason" ]; then
    echo "pass $test: $(grep "^$test: " "$log" | sed "s/^$test: //"), $((SECONDS - begun)) s"
  else
    echo "FAIL $test: $reason, see $log"
    grep -m 8 ' mismatch: \|^ERROR\|error:' "$log" 2>/dev/null | sed 's/^/  /'
    [ -s "$log" ] || tail -n 5 "$work/$test.make.log" | sed 's/^/  /'
    failed+=("$test")
  fi
done

echo "$((SECONDS - start)) s, logs in $work"
if [ ${#failed[@]} -ne 0 ]; then
  give_up "${failed[*]}${fault:+ with $fault.patch}"
fi
echo "SOFTWARE ORDER PASS"
