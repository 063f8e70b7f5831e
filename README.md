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

![routed tile, Release 1.1](doc/images/hbm_tile_eco_routed.png)

The routed `hbm_tile` of Release 1.1, after its ECO (81.4 x 136.9 um; PHY
pins on the south edge, TSV pins on the north edge), drawn by
`make doc/images/hbm_tile_eco_routed.png`. The 1.0 tile is in
`doc/images/hbm_tile_routed.png`. The routed strip, 740.8 x 156.3 um, is in
`doc/images/hbm_strip_routed.png`.

**Release 1.1.** Release 1.1 is Release 1.0 with an ECO on the routed
tile, which holds every TSV write lane of a closed channel low and every
write lane low in scan shift (Interface, section Failed TSV lanes;
Specification, section Release 1.1 ECO). The lane registers load 0 while
the channel is closed, and each lane port is ANDed with `!scan_en`: 655
cells added, none of the tile's cells moved or removed, and the strip's
own layout unchanged. The RTL and testbench changes are the patches in
`eco/`, applied to a copy at build time, so the frozen sources still
rebuild Release 1.0. From one clean checkout of 8857b5d in an empty build
folder, `make -j2 signoff`, `make handoff` and `make -j2 release` ran in
that order: both levels and the ECO were rebuilt, the record runs of the
ECO configurations gave SIGNOFF PASS (tile 28 checks, strip 30), every
own check passed on that build, the hand-off views passed their check,
and the `--release` runs gave SIGNOFF PASS with nothing pending (tile 29
checks, strip 31 with levels, frozen, goals and record). The figures below
come from those runs (run record "Release 1.1: the ECO that holds a closed
channel's write lanes low", section In order from one clean checkout).

**Release 1.0.** Release 1.0 was signed off from one clean checkout of
e4c845a (run record "Release 1.0 from one clean checkout, in order"), and
its figures stay in its run records. `make signoff-1.0` and
`make release-1.0` still run its configurations.

## Targets and results

"Record run" below is the record run, and "release run" the `--release`
run, of the clean checkout of 8857b5d. An earlier clean checkout of
5dae671 and the working build gave the same figures from the same files
(run record).

| target | limit | result | run |
|---|---|---|---|
| throughput, `clk_core` cycles per 100 bursts | at most 200 | 200 | bench `+test=workload`, record runs |
| read latency, TSV capture to PHY output | at most 8 cycles | 6 in every run | bench, all eleven runs, record runs |
| write lanes of a closed channel and in shift | low in every cycle | low from the second edge after the close to the second edge after the open, and in every shift cycle | bench, all eleven runs; `make eco-tile-scan-shift` and `make eco-strip-scan-shift`; with the routed delays at SS and FF, no lane pulse in 31,998 cycles (`make eco-lane-timing`) |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,663 synthesized from the patched RTL (reference only), 38,490 placed | record run |
| ECO cells added at the tile | at most 1,310 (twice the plan) | 655, none moved, removed or resized | tile record run, `frozen` |
| strip's own layout | unchanged | 0 cells added, removed or resized; GDS equal outside `hbm_tile` | strip `frozen` and `make eco-strip-unchanged` |
| top's own cells (planned size) | 12,000, ceiling 24,000 | 12,852 | synthesis, record run |
| tile setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +126.9 ps, hold +5.4 ps | tile record run |
| strip setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +94.1 ps, hold +5.8 ps | strip record run |
| flat timing across the hierarchy, SS and FF | 0 ps or more | SS setup +44.8 ps (the `rst_core_n` bound to `u_tile7`'s first synchronizer stage), hold +33.6 ps; FF setup +261.3 ps, hold +5.8 ps | `make flat-timing` on the record runs |
| tile static IR drop, workload power | 0.5% per rail | 0.20% (VDD), 0.23% (VSS) | tile record run |
| strip static IR drop, workload power | 1.9% per rail | 1.70% (VDD), 1.53% (VSS) | strip record run |
| IR drop of each tile instance at 1.25 x peak load | 3% per rail | worst VDD 1.98% (`u_tile6`), worst VSS 2.09% (`u_tile7`) | `tests/ir_per_tile.py` on the record runs |
| die area | tile at most 11,140 um2, strip at most 115,814 um2 | 11,139.83 um2, 115,813.33 um2 | record runs |
| SLVT share of cells | at most 32% | tile 7.59% (2,923 of 38,490), strip 1.83% (489 of 26,654) | `tests/vt_share.py`, own checks |
| clock skew | 80 ps in a tile, 100 ps across the hierarchy | 15.2 ps in the tile (`clk_core`); 45.9 ps across the hierarchy (`clk_phy`, SS) | `make eco-tile-clock-report` and `make strip-clock-report` |
| `clk_core` insertion delay | 350 ps from the tile pin, 595 ps from the top pin | 181.7 ps; 420.1 ps (`clk_phy` 196.8 and 445.7 ps) | the same |
| coverage, lines and branches | 90% each | tile 100% and 98.2%, strip 100% and 99.2% | record runs |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | tile 30 and 20, strip 30 and 20 | record runs |
| scan shift through every chain | every bit right | pass at both levels, strip chains 0 to 3 through all eight tiles | `make eco-tile-scan-shift`, `make eco-strip-scan-shift` |
| test command | 20 minutes on 15 cores | 580 s, 17 of 17 checks passed | `.ci/run` in a fresh clone of f5ed8ee, empty `HOME` |
| hand-off views of Release 1.1 | every view, strip views checked | 24 files with their manifest (commit 8857b5d, clean, both record runs PASS); the strip's abstract and Liberty views within 1.64 ps of the routed strip (2 ps allowed); drop per tile instance worst 1.98% VDD, 2.09% VSS | `make handoff`, clean checkout |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks passed, record included | tile release run |
| strip sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks passed, levels, frozen, goals and record included | strip release run |

The tile's figures rest on its own whole run. The strip is timed with the
tile's Liberty views, so its slack leaves out paths inside the tiles, and
the flat timing row times every tile instance's netlist and parasitics
under the strip's. The IR figure of each tile instance comes from a flat
analysis of the strip's grid with the tile's grid and cells in place of
every instance (Integration, section Placement and bumps).

## RTL freeze

The RTL is frozen at 2a30e44 and has not changed since. From the freeze on,
a change to `rtl/` needs a reason from a report, a review or a failing
test, named in its commit.

## Closed since the first sign-off

- The strip's clock trees: the planned trunks with matched taps were
  built and compared with the tree builder's trees on the same layout, and
  the trees were kept for their lower insertion, skew, hold buffers and
  clock power (Specification, section Clocking; run record "Clock
  structure and boundary hold").
- The boundary hold budget: the tile's PHY and TSV inputs take a least
  delay of -15 ps (Specification, section Least delays), and the strip no
  longer pads hold ends that meet the margin. The strip went from 3,607
  hold buffers to 194, 48 of them in the south band instead of 1,070.
- The loop on a clock net of the strip: the `clk_cfg` gates keep the
  smallest gate cell (`ICGx1`) instead of `ICGx8DC`, whose clock pin is 15
  pieces of M1, and the finishing stage fails on any loop.
- The three reset-stretch mutants of `reset_sync`: the testbench checks the
  rise of `phy_ready` after each reset pin (Interface, section Resets), and
  they are caught.
- A surviving mutant in a tile instance other than channel 0: the map
  sweep of `repair` covers every channel.
- Layout stages rerun by the content of their inputs, and the CI checks run
  side by side.
- The failed TSV that a closed channel could toggle in Release 1.0 (after
  a map write that marks it, while no map marks it, and in shift): from
  Release 1.1 every write lane of a closed channel is low, and every lane
  is low in shift (Interface, section Failed TSV lanes).

## Open points

- A one-slot FIFO slip is not reported when the pointer crossing lies
  within the first stage's resolution window and the resolution moves by
  one cycle at the same moment. No detector on the synchronized pointer
  can tell it from jitter. A second pointer crossing half a cycle later
  would, at about 580 cells a tile, and is not in the frozen RTL
  (Interface, section FIFO slips). The FIFO jitter check lists it as a
  known miss.
- Two cases still depend on software order (Interface, section Failed TSV
  lanes): a map written while its channel is open can drive a newly failed
  TSV in three cycles, and a channel opened after `rst_cfg_n` before its
  maps are written steers with maps that mark no lane. Both are tested by
  `tests/software_order.sh` (Verification, section Software order), for
  marks in one map word only.
- tool: the sign-off frozen check takes no start equal to the final layout
  ("frozen.start is the final layout itself"), and the strip's DEF of
  Release 1.1 is its released DEF byte for byte. The strip's `[frozen]`
  table therefore starts from the released netlist and judges ports,
  netlist, clock tree and logic, with 0 cells added, removed or resized.
  Placement, pins, pin order, outline and moved cells at the strip are
  held by the own check `make eco-strip-unchanged` instead (the two DEFs
  compared, and the two GDS files equal outside `hbm_tile`). A run of
  `frozen` alone with the released DEF as its start, made again with
  sign-off 1.6d on the in-order build of Release 1.1 (clean checkout of
  8857b5d), stopped with the same message.
- The delay-annotated simulation of the routed ECO tile (`make
  eco-lane-timing`, SS and FF, three clock phases each) saw no write lane
  pulse at a close, an open, a `scan_en` edge or a reset. Its clocks are
  ideal at the tile's pins, it has no on-chip variation, and it starts at
  the tile's enable pin, not at the AXI write (Verification, section Lane
  timing with delays). `make signoff` runs it among the own checks, and it
  passed there in the in-order build of 8857b5d.
- The DRC deck ran on 240 of the strip's 1,200 windows and 36 of the
  tile's 126, as sign-off draws them.
- `make eco-strip-scan-shift` loads every flop and shifts 256 cycles, and
  is what `make signoff` runs. The full serial shift of the strip, 27,785
  cycles in about 95 minutes, is run by hand (Verification, section Scan
  shift). It passed on the Release 1.1 working build (`--jobs 4`,
  5,908 s), with all 2,432 write lanes low through every one of the 27,785
  shift cycles. That build's ECO tile netlist and strip DEF equal those
  of the in-order build byte for byte; the serial shift was not run again
  there.
- The style pass covers the documents and the comments of `tests/`,
  `flow/`, `constraints/` and `tb/`, apart from one comment of the strip's
  grid stage that strings two clauses with a semicolon. The grid and
  floorplan stages were left as they were, so that they stay unchanged
  since before the first runs (Specification, section Grid sizing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the RTL and testbench patches of Release 1.1, applied to a copy in the build folder |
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

It runs the testbench of Release 1.1 through `signoff` at both levels,
with coverage in one run and mutants in another, and the frozen testbench
of Release 1.0 alone, runs the two software-order cases
(`tests/software_order.sh`), takes the tile from RTL through global
placement, proves the placed netlist equal to the RTL, runs `signoff
--early` at both levels and holds the placed tile to its floorplan and
scan targets. It ends with a count of passed and failed checks and prints
each check's wall and CPU time. In a fresh clone of f5ed8ee with an empty
`HOME` it took 580 s on 15 cores (run record "Release 1.1: the ECO that
holds a closed channel's write lanes low", section The test command).

Every stage, from synthesis to the GDS, reruns when the content of its
inputs changes. Its stamp holds the hashes of the files it reads with the
tool's version and settings, so a touched file or a result rebuilt
byte for byte starts nothing after it.

`make -j2 signoff` rebuilds both levels, runs the ECO of Release 1.1 on
them, runs `signoff` on the tile's and then the strip's ECO configuration
with `--record`, and then the project's own checks on that build
(`make own-checks-eco`). `make handoff` collects the views of Release 1.1
for integration in `build/handoff/` (Integration, section Hand-off), and
`make release` runs both ECO configurations with `--release` against the
committed record. `make signoff-1.0`, `make handoff RELEASE=1.0` and
`make release-1.0` do the same for Release 1.0.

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
the whole hierarchy at SS and FF), the clock reports
`make tile-clock-report` and `make strip-clock-report`, and the
delay-annotated simulation of the ECO tile's write lanes, `make
eco-lane-timing`.
