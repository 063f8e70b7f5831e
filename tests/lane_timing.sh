#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}
work=$build/verify/lane_timing
final=$build/hbm_tile/final
netlist=$final/hbm_tile.v
spef=$final/hbm_tile.spef
sdc=constraints/hbm_tile.sdc
corners=(slow fast)
runs=("1 0.30" "2 0.05" "3 0.62")
rounds=96
fault=""

fail() {
  echo "LANE TIMING FAIL: $*"
  exit 1
}

if [ "${1:-}" = "--fault" ] && [ -n "${2:-}" ]; then
  fault=$2
  corners=(slow)
  runs=("1 0.30")
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--fault shift_gate|hold_gate]"
  exit 2
fi

start=$SECONDS
router=${LANE_TIMING_PNR:-}
[ -n "$router" ] || fail "no router command in LANE_TIMING_PNR, run make lane-timing-check"
for file in "$netlist" "$spef" "$sdc"; do
  [ -s "$file" ] || fail "$file does not exist"
done
mkdir -p "$work"

# cell models
python3 tests/lane_timing/cell_models.py "$netlist" "$work/cells.v" || fail "no cell models"

# one SDF per corner, rewritten when the content of an input changes
for corner in "${corners[@]}"; do
  sdf=$work/hbm_tile_$corner.sdf
  inputs=$(echo "$router ${LANE_TIMING_PNR_VERSION:-}"; sha256sum "$netlist" "$spef" "$sdc" tests/lane_timing/write_sdf.tcl flow/common/platform.tcl)
  [ -s "$sdf" ] && [ "$inputs" = "$(cat "$sdf.inputs" 2>/dev/null)" ] && continue
  rm -f "$sdf" "$sdf.inputs"
  LANE_CORNER=$corner LANE_NETLIST=$netlist LANE_SPEF=$spef LANE_SDC=$sdc LANE_SDF=$sdf.part \
    timeout 1800 $router tests/lane_timing/write_sdf.tcl \
    > "$work/sdf_$corner.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q '^\[ERROR\|^Error' "$work/sdf_$corner.log" || ! grep -q '(CELLTYPE' "$sdf.part"; then
    tail -n 5 "$work/sdf_$corner.log"
    fail "no SDF at the $corner corner (exit $status, log in $work/sdf_$corner.log)"
  fi
  mv "$sdf.part" "$sdf"
  echo "$inputs" > "$sdf.inputs"
  echo "sdf: $corner corner written, $(grep -c '(CELLTYPE' "$sdf") cells"
done

# faults
# shift_gate ties the scan_en pin of the gate in front of one lane port to its level in
# function, so the lane follows its register in shift. hold_gate ties the enable pin of the
# gate in front of two lane registers' data pins to its level with the channel open.
simulated=$netlist
if [ -n "$fault" ]; then
  simulated=$work/fault_$fault/hbm_tile.v
  mkdir -p "$(dirname "$simulated")"
  case $fault in
    shift_gate) gate=shift; lanes=("tsv_pc0_wr_lane[70]") ;;
    hold_gate) gate=hold; lanes=("tsv_pc0_wr_lane[70]" "tsv_pc1_wr_lane[100]") ;;
    *) echo "usage: $0 [--fault shift_gate|hold_gate]"; exit 2 ;;
  esac
  python3 tests/lane_timing/lane_fault.py "$netlist" "$simulated" $gate "${lanes[@]}" \
    || fail "$fault: no gate found to tie"
  changed=$(diff "$netlist" "$simulated" | grep -c '^>')
  [ "$changed" -eq ${#lanes[@]} ] || fail "$fault: $changed netlist lines changed, ${#lanes[@]} meant"
fi

# runs
failed=()
cycles=0
held=0
marked=0
for corner in "${corners[@]}"; do
  for run in "${runs[@]}"; do
    read -r seed offset <<< "$run"
    out=$work/${fault:+fault_$fault/}$corner/seed_$seed
    rm -rf "$out"
    mkdir -p "$out"
    echo "== $corner, seed $seed, clk_phy $offset ns after clk_core"
    make --no-print-directory lane-timing LANE_TIMING_CORNER="$corner" LANE_TIMING_OUT="$out" \
      LANE_TIMING_NETLIST="$simulated" LANE_TIMING_SDF="$work/hbm_tile_$corner.sdf" \
      LANE_TIMING_CELLS="$work/cells.v" LANE_TIMING_SEED="$seed" \
      LANE_TIMING_ARGS="+rounds=$rounds +phy_offset=$offset +events" 2>&1 | tee "$out.txt"
    status=${PIPESTATUS[0]}
    if [ $status -ne 0 ] || ! grep -q '^LANES HELD PASS' "$out.txt"; then
      failed+=("$corner seed $seed: $(grep -h '^LANES HELD' "$out.txt" | tail -n 1 | sed 's/^LANES HELD \(FAIL: \)\{0,1\}//')")
      continue
    fi

    # The first stages of synchronizers, and cells in shift, in reset or just after, may miss
    # checks at some phases, since scan_en and the resets switch at the functional clock. The
    # lane registers, enable and map may not. check_classes.py sorts each violation by where
    # it falls, against the testbench's +events lines.
    if [ ! -f "$out/checks.tsv" ]; then
      failed+=("$corner seed $seed: no timing check report")
      continue
    fi
    python3 tests/lane_timing/check_classes.py "$out/checks.tsv" "$out/sim.log" | tee -a "$out.txt"
    if [ "${PIPESTATUS[0]}" -ne 0 ]; then
      failed+=("$corner seed $seed: $(grep -h '^CHECK CLASSES FAIL' "$out.txt" | tail -n 1 | sed 's/^CHECK CLASSES FAIL: //')")
      continue
    fi
    read -r run_cycles run_held run_marked <<< "$(sed -nE 's/^lanes: ([0-9]+) clk_core cycles, ([0-9]+) with every lane held, ([0-9]+) with the marked.*/\1 \2 \3/p' "$out/sim.log")"
    if [ -z "$run_marked" ]; then
      failed+=("$corner seed $seed: no lane count")
      continue
    fi
    cycles=$((cycles + run_cycles))
    held=$((held + run_held))
    marked=$((marked + run_marked))
  done
done

echo "$((SECONDS - start)) s, logs in $work"
if [ ${#failed[@]} -ne 0 ]; then
  fail "$(IFS=';'; echo "${failed[*]}" | sed 's/;/; /g')"
fi
echo "LANE TIMING PASS: ${corners[*]}, ${#runs[@]} runs each, $cycles clk_core cycles, $held with every lane held, $marked with the marked lanes held"
