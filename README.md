# HBM channel interface strip

`hbm_strip` is the channel interface between the PHY and the TSV field of an
HBM base die, in ASAP7 at 1.0625 GHz. It serves eight of the die's sixteen
channels and is placed twice on the die. Each channel is one instance of the
hardened tile `hbm_tile`: command/address parity check and decode, the
pseudo-channel split with die selects, retiming FIFOs between the PHY and
core clocks in both directions, the gearbox that puts each pseudo-channel's
36 lanes into burst order on 144 TSV lanes, and the steering that moves each
lane group past up to two failed TSVs onto 152 lanes. The top holds the
AXI4-Lite registers (mode, repair maps, error counters), the `clk_cfg`
divider and the clock, reset and scan distribution.

![routed tile](doc/images/hbm_tile_routed.png)

The routed `hbm_tile` (81.4 x 136.9 um; PHY pins on the south edge, TSV pins
on the north edge). The routed strip, 740.8 x 156.3 um, is in
`doc/images/hbm_strip_routed.png`.

**Status: the tile `hbm_tile` is signed off (SIGNOFF PASS, whole run from a
clean checkout of 647b14d); the strip `hbm_strip` is not signed off.** Its
open items are listed in `signoff/pending` and in the table below.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput, `clk_core` cycles per 100 bursts | at most 200 | 200 | bench `+test=workload`, sign-off bench check of 9d78aa9 |
| read latency, TSV capture to PHY output | at most 8 cycles | 6 in every run | bench, all eleven runs, 9d78aa9 |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,577 at `FIFO_DEPTH` 6 | first synthesis, run record "First synthesis and FIFO depth" |
| top's own cells (planned size) | 12,000, ceiling 24,000 | 12,164 to 13,340 | first synthesis, run record "First synthesis and FIFO depth" |
| tile setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +115.9 ps, hold +6.4 ps | tile whole sign-off from a clean checkout of 647b14d |
| strip setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +30.7 ps, hold +11.5 ps | strip whole sign-off, run record "Strip to GDS, first pass" (31124ff) |
| tile static IR drop, workload power | 0.5% per rail (3% at 1.25 x peak load, shared) | 0.24% | tile whole sign-off, 647b14d |
| strip static IR drop, workload power | 1.9% per rail | 1.68% | strip whole sign-off, 31124ff |
| IR drop of each tile instance at 1.25 x peak load | 3% per rail | worst VDD 2.38% (`u_tile1`), worst VSS 2.21% (`u_tile7`) | `tests/ir_per_tile.py` on the strip run (31124ff) and the tile run (c67798b) |
| SLVT share of cells | at most 32% | tile 7.87% (2,925 of 37,143), strip 1.42% (513 of 36,127) | `tests/vt_share.py` on the final netlists: tile c67798b, strip 31124ff |
| clock skew | 80 ps in a tile, 100 ps across the hierarchy | 11.8 ps in the tile; 32.6 ps across the hierarchy | tile sign-off (c67798b); `tests/clock_skew_strip.tcl` on the strip (31124ff) |
| `clk_core` insertion delay | 350 ps from the tile pin, 595 ps from the top pin | 182 ps; 420 ps | `tests/clock_report.tcl` (tile, e341785); `tests/clock_skew_strip.tcl` (strip, 31124ff) |
| flat timing across the hierarchy, SS and FF | 0 ps or more | SS setup +30.7 ps, hold +39.2 ps; FF setup +251.3 ps, hold +8.1 ps | `tests/flat_timing.tcl` on the strip run (31124ff) with the tile run (c67798b) |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | tile whole sign-off from a clean checkout of 647b14d, run record "Tile sign-off from a clean checkout" |
| strip sign-off | SIGNOFF PASS | FAIL on structure, crossings, coverage, gatesim, levels and record; structure and crossings passed a later `--only` run with the configuration of 31124ff, and coverage one on 6031f34; gatesim, levels and record stay open (see `signoff/pending`) | strip whole sign-off, run record "Strip to GDS, first pass" |

Each figure names the commit whose files made it, and the run records in
`runs/` give the report lines behind it. The tile's figures rest on its
own whole run; the strip is timed with the tile's Liberty views, so its
slack leaves out paths inside the tiles; the flat timing row times every
tile instance's netlist and parasitics under the strip's. The IR figure of each tile instance adds the
top's drop at the instance, where the strip's analysis draws the tile's
current at one point, to the tile's own worst drop from its run, and scales
the sum by 1.25; it is an estimate until the strip is analysed with each
tile's own grid.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | the project's own checks: FIFO depth sweep, floorplan check, CI driver |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout stages of each level, in OpenROAD's Tcl |
| `tools/` | the synthesis script, the make include and the notes on the tools that run each step |
| `designs/`, `signoff/` | the sign-off configuration of each level and the specification's locked limits |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and checking

The flow needs the machine's EDA tools, the ASAP7 platform under
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. Which tool runs each step is given in
the README of `tools/`.

The test command, which CI runs on every landing:

    make check

It runs the testbench through `signoff` at both levels, takes the tile from
RTL through global placement, proves the placed netlist equal to the RTL,
runs `signoff --early` at both levels and holds the placed tile to its
floorplan and scan targets. It ends with a count of passed and failed checks.

Other targets: `make synth-tile`, `make tile-place`, `make tile-final` and
`make tile-gds` for the tile, the `strip-` targets for the top,
`make depth-sweep` for the FIFO depth sweep, and `make signoff` for the whole
sign-off of every level. The project's own checks are `tests/fifo_jitter.sh`
(retiming FIFO under synchronizer jitter), `tests/ir_per_tile.py` (each tile
instance's drop per rail at 1.25 times the workload's power), `tests/four_state.sh` (no unknown
control output after reset), `tests/scan_shift.py` (a shift through every
chain of a stitched netlist), `tests/check_floorplan.py` (outline, pins,
layers and chains of the placed tile), `tests/vt_share.py` (the SLVT share of
a netlist), `tests/flat_timing.tcl` (`make flat-timing`: setup and hold of
the whole hierarchy at SS and FF), and the clock reports
`make tile-clock-report` and `make strip-clock-report`.
