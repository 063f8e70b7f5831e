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

**Release 1.0.** From one clean checkout of commit e4c845a in an empty
build folder, `make signoff`, then `make handoff`, then the `--release`
runs of both levels ran in that order, and each gave SIGNOFF PASS with
nothing pending; every project check passed. Every figure below comes
from that build and its runs, made from the files of e4c845a (run record
"Release 1.0 from one clean checkout, in order"). The first release build
(run record "Release 1.0: both levels signed off after closure"), built
from bd8ad5e and judged at 761659f, gave the same figures, and the
documents cite it. The files of 761659f and e4c845a differ in comments
and documents alone. The hand-off views come from
`make handoff` on the build (Integration, section Hand-off).

## Targets and results

"Release build" below is the build of e4c845a and its runs.

| target | limit | result | run |
|---|---|---|---|
| throughput, `clk_core` cycles per 100 bursts | at most 200 | 200 | bench `+test=workload`, release runs |
| read latency, TSV capture to PHY output | at most 8 cycles | 6 in every run | bench, all eleven runs, release runs |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,577 at `FIFO_DEPTH` 6 | synthesis, release build |
| top's own cells (planned size) | 12,000, ceiling 24,000 | 12,852 | synthesis, release build |
| tile setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +127.0 ps, hold +5.4 ps | tile release run |
| strip setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +94.1 ps, hold +5.8 ps | strip release run |
| flat timing across the hierarchy, SS and FF | 0 ps or more | SS setup +44.8 ps (the `rst_core_n` bound to `u_tile7`'s first synchronizer stage), hold +33.6 ps; FF setup +261.3 ps, hold +5.8 ps | `make flat-timing`, release build |
| tile static IR drop, workload power | 0.5% per rail | 0.23% | tile release run |
| strip static IR drop, workload power | 1.9% per rail | 1.71% (VDD), 1.54% (VSS) | strip release run |
| IR drop of each tile instance at 1.25 x peak load | 3% per rail | worst VDD 1.99% (`u_tile6`), worst VSS 2.14% (`u_tile7`) | `tests/ir_per_tile.py` in `make handoff`, release build |
| die area | tile at most 11,140 um2, strip at most 115,814 um2 | 11,139.83 um2, 115,813.33 um2 | release runs |
| SLVT share of cells | at most 32% | tile 7.73% (2,923 of 37,835), strip 1.83% (489 of 26,654) | `tests/vt_share.py`, release build |
| clock skew | 80 ps in a tile, 100 ps across the hierarchy | 15.1 ps in the tile (`clk_core`); 45.9 ps across the hierarchy (`clk_phy`, SS) | `make tile-clock-report` and `make strip-clock-report`, release build |
| `clk_core` insertion delay | 350 ps from the tile pin, 595 ps from the top pin | 181.7 ps; 420.1 ps (`clk_phy` 196.9 and 445.7 ps) | the same |
| coverage, lines and branches | 90% each | tile 100% and 98.2%, strip 100% and 99.1% | release runs |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | tile 30 and 20, strip 30 and 20 | release runs |
| scan shift through every chain | every bit right | pass at both levels, strip chains 0 to 3 through all eight tiles | `tests/scan_shift.py` and `make strip-scan-shift`, release build |
| hand-off views | every view, strip views checked | 24 files with their manifest; the strip's abstract and Liberty views within 1.64 ps of the routed strip (2 ps allowed) | `make handoff`, release build |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks passed | tile release run |
| strip sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks passed, levels included | strip release run |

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

## Open points

- A one-slot FIFO slip is not reported when the pointer crossing lies
  within the first stage's resolution window and the resolution moves by
  one cycle at the same moment. No detector on the synchronized pointer
  can tell it from jitter. A second pointer crossing half a cycle later
  would, at about 580 cells a tile, and is not in the frozen RTL
  (Interface, section FIFO slips). The FIFO jitter check lists it as a
  known miss.
- A closed channel can toggle a failed TSV lane for two cycles after a map
  write, while the map does not mark the lane, and in shift (Interface,
  section Failed TSV lanes). No test checks the lane while closed.
- The DRC deck ran on 240 of the strip's 1,200 windows and 36 of the
  tile's 126, as sign-off draws them.
- `make strip-scan-shift` loads every flop and shifts 256 cycles, and is
  what `make signoff` runs. The full serial shift of the strip, 27,785
  cycles in 95 minutes, is run by hand (Verification, section Scan shift). It
  passed on the build of 29a8002 and on the first release build, and was
  not run on the release build of e4c845a.
- The test command takes about 24 minutes on the machine's 15 cores, over
  its aim of 20. The longest check is the strip's bench with its mutants,
  since the map sweep of `repair` covers every channel (run record
  "Release 1.0: both levels signed off after closure").
- The style pass covers the documents and the comments of `tests/`,
  `flow/`, `constraints/` and `tb/`, apart from one comment of the strip's
  grid stage that strings two clauses with a semicolon. The grid and
  floorplan stages were left as they were, so that they stay unchanged
  since before the first runs (Specification, section Grid sizing).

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

`make -j2 signoff` rebuilds both levels, runs `signoff` on the tile and
then on the strip with `--record`, and then the project's own checks
(`make own-checks`). `make handoff` collects the views for integration in
`build/handoff/` (Integration, section Hand-off), and `make release` runs
both levels with `--release` against the committed record.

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
