#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/verify/four_state
settings=()

if [ "${1:-}" = "--fault" ] && [ -n "${2:-}" ]; then
  out=build/verify/four_state_$2
  rm -rf "$out"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  if ! patch -s -d "$out" -p1 < "tests/faults/$2.patch"; then
    echo "FAIL: $2.patch does not apply"
    exit 1
  fi
  settings=("FOUR_STATE_RTL=$out/rtl/hbm_pkg.sv $(ls "$out"/rtl/*.sv | grep -v '/hbm_pkg\.sv$' | tr '\n' ' ')")
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--fault NAME]"
  exit 2
fi

start=$SECONDS
make --no-print-directory four-state FOUR_STATE_OUT="$out" "${settings[@]}"
status=$?
echo "$((SECONDS - start)) s, log in $out/sim.log"
exit $status
