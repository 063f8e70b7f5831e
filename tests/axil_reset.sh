#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tests/rtl_fault.sh"
cd "$root"
out=build/verify/axil_reset
settings=()

if [ "${1:-}" = "--fault" ] && [ -n "${2:-}" ]; then
  out=build/verify/axil_reset_$2
  copy_with_fault "$out" "$2"
  rtl=""
  for name in hbm_pkg sync_bit reset_sync clock_gate cfg_clock_divider axil_slave; do
    rtl="$rtl $out/rtl/$name.sv"
  done
  settings=("AXIL_RESET_RTL=$rtl")
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--fault NAME]"
  exit 2
fi

start=$SECONDS
make --no-print-directory axil-reset AXIL_RESET_OUT="$out" "${settings[@]}"
status=$?
echo "$((SECONDS - start)) s, log in $out/sim.log"
exit $status
