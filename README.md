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

**Status: both levels are signed off.** `hbm_tile` and `hbm_strip` each
passed a whole `signoff` run (SIGNOFF PASS) from a clean checkout of
29a8002, the tile first and the strip against it, with nothing pending.
The run record is "Both levels signed off from a clean checkout".

## RTL freeze

The RTL is frozen at 2a30e44. At the freeze the testbench reaches 100% of
the lines and 98.2% of the branches of the tile's RTL and 100% and 99.1% of
the strip's, and the coverage check runs in CI at both levels. The
synthesized netlists of the freeze are byte-identical to those of the
earlier layouts. From the freeze on, a change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

Runs: "whole sign-off of 29a8002" is the run record "Both levels signed
off from a clean checkout", which also gives the project's own checks on
the same build.

| target | limit | result | run |
|---|---|---|---|
| throughput, `clk_core` cycles per 100 bursts | at most 200 | 200 | bench `+test=workload`, whole sign-off of 29a8002 |
| read latency, TSV capture to PHY output | at most 8 cycles | 6 in every run | bench, all eleven runs, whole sign-off of 29a8002 |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,577 at `FIFO_DEPTH` 6 | synthesis in whole sign-off of 29a8002 |
| top's own cells (planned size) | 12,000, ceiling 24,000 | 12,852 | synthesis in whole sign-off of 29a8002 |
| tile setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +115.9 ps, hold +6.4 ps | whole sign-off of 29a8002 |
| strip setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +91.1 ps, hold +7.8 ps | whole sign-off of 29a8002 |
| flat timing across the hierarchy, SS and FF | 0 ps or more | SS setup +91.1 ps, hold +39.2 ps; FF setup +254.7 ps, hold +6.7 ps | `make flat-timing` on whole sign-off of 29a8002 |
| tile static IR drop, workload power | 0.5% per rail (3% at 1.25 x peak load, shared) | 0.24% | whole sign-off of 29a8002 |
| strip static IR drop, workload power | 1.9% per rail | 1.71% | whole sign-off of 29a8002 |
| IR drop of each tile instance at 1.25 x peak load | 3% per rail | worst VDD 2.42% (`u_tile1`), worst VSS 2.22% (`u_tile7`) | `tests/ir_per_tile.py` on whole sign-off of 29a8002 |
| SLVT share of cells | at most 32% | tile 7.87% (2,925 of 37,143), strip 1.97% (590 of 29,931) | `tests/vt_share.py` on whole sign-off of 29a8002 |
| clock skew | 80 ps in a tile, 100 ps across the hierarchy | 14.4 ps in the tile (`clk_core`); 36.5 ps across the hierarchy (`clk_phy`, slow corner) | `make tile-clock-report` and `make strip-clock-report` on whole sign-off of 29a8002 |
| `clk_core` insertion delay | 350 ps from the tile pin, 595 ps from the top pin | 182.1 ps; 411.6 ps (`clk_phy` 197.7 and 443.8 ps) | `make tile-clock-report` and `make strip-clock-report` on whole sign-off of 29a8002 |
| coverage, lines and branches | 90% each | tile 100% and 98.2%, strip 100% and 99.1% | whole sign-off of 29a8002 |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | tile 29 and 18, strip 29 and 20 | whole sign-off of 29a8002 |
| scan shift through every chain | every bit right | pass at both levels, strip chains 0 to 3 through all eight tiles | `tests/scan_shift.py` and `make strip-scan-shift` on whole sign-off of 29a8002 |
| die area | recorded for the limits | tile 11,139.83 um2, strip 115,813.33 um2 | whole sign-off of 29a8002 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | whole sign-off of 29a8002 |
| strip sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, levels included | whole sign-off of 29a8002 |

Each figure names the commit whose files made it, and the run records in
`runs/` give the report lines behind it. The tile's figures rest on its
own whole run; the strip is timed with the tile's Liberty views, so its
slack leaves out paths inside the tiles; the flat timing row times every
tile instance's netlist and parasitics under the strip's. The IR figure of each tile instance adds the
top's drop at the instance, where the strip's analysis draws the tile's
current at one point, to the tile's own worst drop from its run, and scales
the sum by 1.25; it is an estimate until the strip is analysed with each
tile's own grid.

## Open points

These are met by the figures above but differ from the plan or leave
something unchecked:

- The clock trees of the strip are the tree builder's, balanced to the
  tiles' clock pins, and not the planned trunks along the south band with
  matched taps. Insertion and skew are within their budgets.
- The strip holds 3,607 hold buffers, most of them on paths into the
  tiles' ports, where the tile's minimum-delay budgets ask for more delay
  than the top's short wires give. The port budgets of the two levels
  have not been revisited.
- One loop of wire stands on the clock net `clknet_leaf_10_clk_core` of
  the strip (run record "Both levels signed off from a clean checkout").
- Three mutants of the reset stretch counter in `reset_sync` survive the
  tile's bench, because a shorter stretch shows at no port in a
  zero-delay simulation (Verification, section What is not checked).
- A one-slot FIFO slip is not reported when the pointer crossing lies
  within one cycle of a synchronizer edge and the synchronizer's timing
  moves by one cycle at the same moment (Interface, section FIFO slips).
- The strip's DRC deck ran on 240 of the die's 1,200 windows, as
  sign-off draws them.
- `make strip-scan-shift` loads every flop and shifts 256 cycles. A full
  serial shift of the strip passed once and takes 93 minutes.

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

Every stage, from synthesis to the GDS, reruns when the content of its
inputs changes. Its stamp holds the hashes of the files it reads with the
tool's version and settings, so a touched file or a result rebuilt
byte for byte starts nothing after it.

Other targets: `make synth-tile`, `make tile-place`, `make tile-final` and
`make tile-gds` for the tile, the `strip-` targets for the top,
`make depth-sweep` for the FIFO depth sweep, and `make signoff` for the whole
sign-off of every level. The project's own checks are `tests/fifo_jitter.sh`
(retiming FIFO under synchronizer jitter), `tests/ir_per_tile.py` (each tile
instance's drop per rail at 1.25 times the workload's power), `tests/four_state.sh` (no unknown
control output after reset), `tests/scan_shift.py` (a shift through every
chain of a stitched netlist; `make strip-scan-shift` runs it on the strip with
every tile instance's netlist), `tests/check_floorplan.py` (outline, pins,
layers and chains of the placed tile), `tests/vt_share.py` (the SLVT share of
a netlist), `tests/flat_timing.tcl` (`make flat-timing`: setup and hold of
the whole hierarchy at SS and FF), and the clock reports
`make tile-clock-report` and `make strip-clock-report`.
