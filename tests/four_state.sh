#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tests/rtl_fault.sh"
cd "$root"
out=build/verify/four_state
settings=()

if [ "${1:-}" = "--fault" ] && [ -n "${2:-}" ]; then
  out=build/verify/four_state_$2
  copy_with_fault "$out" "$2"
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
