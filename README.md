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

![routed tile, Release 1.4](doc/images/hbm_tile_routed.png)

The routed `hbm_tile` of Release 1.4, the same layout as in Release 1.3
(81.4 x 136.9 um; PHY pins on the south edge, TSV pins on the north edge),
drawn by `make doc/images/hbm_tile_routed.png` from the DEF of the clean
checkout's build. Below it, the routed strip of Release 1.4 (740.8 x 156.3
um), drawn by `make doc/images/hbm_strip_routed.png` from the same build.

![routed strip, Release 1.4](doc/images/hbm_strip_routed.png)

**Release 1.4.** Release 1.4 gives the strip the west-edge pins of Release
1.2 again. In Release 1.3 the pin placer had moved 118 of the ports on that
edge (the AXI4-Lite ports, `cfg_phase`, the reset pins and scan ports 4 and
5) with the AXI4-Lite slave's new register. The strip's floorplan now
places every west-edge port at a fixed location, listed in
`flow/hbm_strip/west_pins.tcl` and generated from the floorplan of Release
1.2, so a change of the netlist moves none of them. The RTL and the tile's
layout are those of Release 1.3, and the strip is laid out afresh. Its
outline, pins, pin order, tile placement, channels and power grid now
compare equal to a rebuild of Release 1.2, as do the tile's outline,
pins, pin order and grid. A die floorplan made for Release 1.3 must take
the west-edge pins of 1.4's LEF. The Interface also gives the edge on which a counter read that waits for a
write samples its counter (section Requests that meet). From one clean
checkout in an empty build folder, the record runs of both levels gave
SIGNOFF PASS with their goals met (run record "Release 1.4: the strip's
west-edge pins of Release 1.2"). The `--release` runs of both levels
then gave SIGNOFF PASS (tile 28 checks, strip 30, record included), the
hand-off views passed their check, and every own check passed but the
listed miss of the strip's placed cells (see Open points).

**Release 1.3.** In Release 1.3 every ready output is low in each cycle in
which the logic behind it is in reset. `phy_ready` falls on the fourth
`clk_phy` edge after `rst_core_n` or `rst_phy_n` falls, the edge on which the
tile's PHY side enters reset, one edge earlier than in Release 1.2, so the
PHY no longer hands over a command in the cycle in which the tile drops it.
The AXI4-Lite slave takes its reset through a register of its own on
`clk_cfg`, and its readies fall on the edge on which it enters reset
(Interface, section Resets).

**Releases 1.0 to 1.3.** Their figures stay in their run records. Each is
rebuilt from its own commit: Release 1.3 from cb48834 with `make signoff`,
`make handoff` and `make release` (run record "Release 1.3: every ready low
in its logic's reset"), Release 1.2 from 64971ca (run record "Release 1.2:
hold and port buffers recovered") and Release 1.1 from 8857b5d (run
record "Release 1.1: the ECO that holds a closed channel's write lanes
low"), each with the same three targets, and Release 1.0 from e4c845a with `make signoff` and `make release`
(run record "Release 1.0 from one clean checkout, in order"). The patches,
ECO stage and configurations of Release 1.1 stay in `eco/release_1_1/`,
outside the build and CI, and run at 8857b5d, where they stand at the same
paths without the folder's prefix.

## Targets and results

"Record run" below is the record run of the clean checkout of b171986, and
"release run" the `--release` run of that checkout moved to 719c30b, which
adds only the record's `runs/signoff.csv`, both in an empty build folder
(run record "Release 1.4: the strip's west-edge pins of Release 1.2"). The
own checks and the hand-off ran in the same checkout of 719c30b. A clean
checkout of 17d5be3 rebuilt the same layout, whose record runs wrote the
committed `runs/signoff.csv`, and its own checks, run again at 08feef3,
gave the same figures and ended with `OWN CHECKS PASS` (run record "Own
checks with their listed misses"). The figures of Release 1.3 are those of its own clean checkout of 7c3bfaa and
cb48834.

| target | limit | Release 1.3 | Release 1.4 | run |
|---|---|---|---|---|
| throughput, `clk_core` cycles per 100 bursts | at most 200 | 200 | 200 | bench `+test=workload`, record runs |
| read latency, TSV capture to PHY output | at most 8 cycles | 6 in every run | 6 in every run | bench, record runs |
| `phy_ready` in the cycle that ends with the fifth `clk_phy` edge after a tile reset pin falls | low | low | low | bench, record runs |
| AXI4-Lite readies while the slave is in reset | low | low from the fourth `clk_core` edge in 64 resets; the check fails on a slave without the new term | the same (RTL unchanged) | `tests/axil_reset.sh`, test command |
| write lanes of a closed channel and in shift | low in every cycle | low in every bench cycle, every shift cycle and with the routed delays (no lane pulse in 31,998 cycles) | low in every bench cycle, every shift cycle and with the routed delays (no lane pulse in 31,998 cycles) | bench; `make tile-scan-shift`, `make strip-scan-shift`; `make lane-timing-check` |
| tile hold buffers (project's bar) | at most 3,843 | 1,408 | 1,408 | `tests/layout_counts.py`, own checks |
| strip placed cells (project's bar) | at most 20,000 | 26,452, missed | 26,248, missed (Open points) | `tests/layout_counts.py`, own checks |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,646 synthesized, 30,329 placed | 24,646 synthesized, 30,329 placed (the layout of 1.3) | record run |
| top's own cells (planned size) | 12,000, ceiling 24,000 | 12,854 | 12,854 | record run |
| tile cell area (goal) | at most 6,550 um2 | 6,313.8 um2 | 6,313.8 um2 | record and release runs, `goals` |
| tile utilization after routing | 54% planned | 59.6% | 59.6% | record run (cell area over core area) |
| strip cell area (goal) | at most 3,050 um2 | 3,046.5 um2 | 3,030.5 um2 | record and release runs, `goals` |
| tile power at the workload (goal) | at most 20.0 mW | 19.57 mW | 19.57 mW | record run |
| strip power at the workload (goal) | at most 170.4 mW | 166.73 mW | 166.75 mW | record run |
| tile setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +59.4 ps, hold +3.2 ps | setup +59.4 ps, hold +3.2 ps | record run |
| strip setup and hold, SS, TT and FF, both modes | 0 ps or more | setup +137.5 ps, hold +3.2 ps | setup +101.5 ps, hold +6.6 ps | record run |
| flat timing across the hierarchy, SS and FF | 0 ps or more | SS +59.4 / +25.0 ps, FF +293.8 / +3.2 ps (setup / hold) | SS +59.4 / +27.0 ps, FF +277.9 / +3.2 ps (setup / hold) | `make flat-timing` on the record runs |
| tile static IR drop, workload power | 0.5% per rail | 0.20% (VDD), 0.21% (VSS) | 0.20% (VDD), 0.21% (VSS) | record run |
| strip static IR drop, workload power | 1.9% per rail | 1.61% (VDD), 1.45% (VSS) | 1.62% (VDD), 1.45% (VSS) | record run |
| IR drop of each tile instance at 1.25 x peak load | 3% per rail | worst VDD 1.91% (`u_tile6`), VSS 1.88% (`u_tile7`) | worst VDD 1.90% (`u_tile6`), VSS 1.88% (`u_tile7`) | `tests/ir_per_tile.py` on the record runs |
| die area | tile at most 11,140 um2, strip at most 115,814 um2 | 11,139.83 um2, 115,813.33 um2; 118 strip west-edge pins moved from 1.2 | the same; the tile's and the strip's outline, pins, pin order and grid, and the strip's tile placement and channels, equal to 1.2 | record runs, `tests/compare_layouts.py` against a rebuild of 64971ca |
| SLVT share of cells | at most 32% | tile 8.00% (2,426 of 30,329), strip 1.98% (524 of 26,452) | tile 8.00% (2,426 of 30,329), strip 1.91% (501 of 26,248) | `tests/vt_share.py`, own checks |
| clock skew | 80 ps in a tile, 100 ps across the hierarchy | 11.4 ps in the tile (`clk_core`); 37.6 ps across the hierarchy (`clk_core`, SS) | 11.4 ps in the tile (`clk_core`); 39.0 ps across the hierarchy (`clk_core`, SS) | `make tile-clock-report`, `make strip-clock-report` |
| `clk_core` insertion delay | 350 ps from the tile pin, 595 ps from the top pin | 183.1 ps; 417.4 ps (`clk_phy` 201.3 and 447.6 ps) | 183.1 ps; 432.5 ps (`clk_phy` 201.3 and 441.0 ps) | the same |
| coverage, lines and branches | 90% each | tile 100% and 98.2%, strip 100% and 99.2% | tile 100% and 98.2%, strip 100% and 99.2% | record runs |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 and 20 at both levels | 30 and 20 at both levels | record runs |
| scan shift through every chain | every bit right | pass at both levels (tile 3,697 cycles, strip load and 256 cycles) | pass at both levels, every write lane low in every shift cycle (tile 3,697 cycles in 229 s, strip load and 256 cycles in 89 s) | `make tile-scan-shift`, `make strip-scan-shift` |
| test command | 20 minutes on 15 cores | 608 s, 15 checks passed (cb48834, idle machine) | 714 s, 15 checks passed (831e741, beside the last 9 minutes of the serial strip shift) | `.ci/run` in a fresh clone, empty `HOME` |
| hand-off views | every view, strip views checked | 24 files, 616.1 MB; strip views within 1.74 ps of the routed strip | 24 files, 619.4 MB, with their manifest (commit 719c30b, clean, both record runs PASS); the strip's abstract and Liberty views within 1.75 ps of the routed strip (2 ps allowed) | `make handoff`, clean checkout |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks; release run PASS, 28 checks | PASS in the record run, 27 checks, goals met; release run PASS, 28 checks, record included | record and release runs |
| strip sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | PASS in the record run, 29 checks, levels and goals included; release run PASS, 30 checks, record included | record and release runs |

The tile's figures rest on its own whole run. The strip is timed with the
tile's Liberty views, so its slack leaves out paths inside the tiles, and
the flat timing row times every tile instance's netlist and parasitics
under the strip's. The IR figure of each tile instance comes from a flat
analysis of the strip's grid with the tile's grid and cells in place of
every instance (Integration, section Placement and bumps).

## RTL freeze

The RTL was frozen at 2a30e44. It has changed three times since: in
98094b4, which folds in the Release 1.1 change to the write lanes exactly as
its patch read, in ce7f226, which lowers `phy_ready` and the AXI4-Lite
readies on the edge on which their logic enters reset (a failing test of
the locked testbench), and in 74ebddd, which adds an assertion on the
slave's readies that drives no logic. From the freeze on, a change to `rtl/` needs a reason from a report,
a review, a failing test or a release, named in its commit.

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
- The cells that served margins (Release 1.2): the tile's padding of hold
  ends that met a 15 ps margin, its hold buffers of `BUFx2` only, and the
  boundary hold that the padding hid at the tile's outputs and scan inputs
  (Specification, section Release 1.2).
- `phy_ready` high in the first `clk_phy` cycle of the tile's PHY-side
  reset, and the AXI4-Lite readies high in the first cycle of the slave's
  reset (Release 1.3): both fall on the edge on which their logic enters
  reset.
- The strip's west-edge pins that Release 1.3 moved (118 of 123): from
  Release 1.4 the floorplan places every west-edge port at its location of
  Release 1.2, and `tests/compare_layouts.py` against a rebuild of 1.2
  passes on every pin and on the pin order of every edge.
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
- The strip's bar of 20,000 placed cells is missed: 26,248 placed
  cells in Release 1.4 (26,452 in 1.3). Sign-off's electrical check asks
  for a buffer or pad at every port that switches, and it reads each tile
  by its timing view, in which a pin is logic. The strip's 12,854 cells of
  its own logic and 10,723 port buffers therefore come to 23,577 before any
  clock or repair cell. Two attempts were made in Release 1.2: ports joined
  straight to their tile pins (17,230 placed cells, commit 30a6467), which
  failed the electrical check at 9,362 ports, and the release layout, with
  a buffer at every port. No
  third layout could reach the bar while every port keeps a buffer. The own
  check `tests/layout_counts.py --cells-max 20000 --cells-listed 26248`
  stays in and prints the count as a known miss. It fails if the count
  meets the bar, since the list is then wrong, or rises above the listed
  26,248.
- The kit's hold cells are freed for hold repair, but the tile's repair on
  extracted wires runs with them free as a whole, so its recovery of spare
  setup slack can size other cells into them: 18 in the tile of Releases
  1.3 and 1.4 (15 rebuffer cells, 2 slew buffers and one synthesized buffer), against
  438 in Release 1.2. A recovery with the hold cells barred, followed by
  hold repair with them free, was not tried (Specification, section Release
  1.2).
- On the strip, hold repair may size a port buffer into a hold cell (3 in
  the Release 1.2 layout, none in 1.3, 2 in 1.4, on `s_axil_wdata[4]` and
  `s_axil_wdata[7]`), and its repair on extracted wires
  aims 6 ps beyond the hold margin at every end, where the router's
  extraction and sign-off's were seen to differ only at two scan links.
  Both are left as they are (Design review, finding P3).
- The delay-annotated simulation of the routed tile (`make
  lane-timing-check`, SS and FF, three clock phases each) has its clocks
  ideal at the tile's pins, no on-chip variation, and starts at the tile's
  enable pin, not at the AXI write (Verification, section Lane timing with
  delays).
- The DRC deck ran on 240 of the strip's 1,200 windows and 36 of the
  tile's 126, as sign-off draws them.
- `make strip-scan-shift` loads every flop and shifts 256 cycles, and is
  what `make signoff` runs. The full serial shift of the strip, 27,785
  cycles in about 95 minutes, is run by hand (Verification, section Scan
  shift). It passed on Release 1.4 (27,785 cycles in 4,627 s, every write
  lane low in every cycle) and on Release 1.3, and was not run on Release
  1.2.
- The style pass covers the documents and the comments of `tests/`,
  `flow/`, `constraints/` and `tb/`, apart from one comment of the strip's
  grid stage that strings two clauses with a semicolon. The grid stages
  were left as they were, so that they stay unchanged since before the
  first runs (Specification, section Grid sizing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | the project's own checks: FIFO depth sweep, floorplan and layout comparison, cell counts, CI driver |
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

It runs the locked testbench through `signoff` at both levels, with
coverage in one run and mutants in another, runs the two software-order
cases (`tests/software_order.sh`) and the FIFO jitter, four-state and
AXI4-Lite reset checks, takes the tile from RTL through global
placement, proves the placed netlist equal to the RTL, runs `signoff
--early` at both levels and holds the placed tile to its floorplan and
scan targets. It ends with a count of passed and failed checks and prints
each check's wall and CPU time. In a fresh clone of 831e741 with an empty
`HOME`, `.ci/run` passed all 15 checks in 714 s, with a four-job scan
simulation running beside it for its first 9 minutes.

Every stage, from synthesis to the GDS, reruns when the content of its
inputs changes. Its stamp holds the hashes of the files it reads with the
tool's version and settings, so a touched file or a result rebuilt
byte for byte starts nothing after it.

`make -j2 signoff` rebuilds both levels, runs `signoff` on the tile's and
then the strip's configuration with `--record`, and then the project's own
checks on that build (`make own-checks`). A failing own check stops the
run with an error. The two own checks that hold a miss listed in Open
points, the FIFO's one-slot slip and the strip's placed cells, print
`KNOWN MISS` with its figure and pass, and the run ends with `OWN CHECKS
PASS`. `make handoff`
collects the views for integration in `build/handoff/` (Integration, section Hand-off), and
`make release` runs both configurations with `--release` against the
committed record.

Other targets: `make synth-tile`, `make tile-place`, `make tile-final` and
`make tile-gds` for the tile, the `strip-` targets for the top,
`make depth-sweep` for the FIFO depth sweep, and `make signoff` for the whole
sign-off of every level. The project's own checks are `tests/fifo_jitter.sh`
(retiming FIFO under synchronizer jitter), `tests/ir_per_tile.py` (each tile
instance's drop per rail at 1.25 times the workload's power), `tests/four_state.sh` (no unknown
control output after reset), `tests/axil_reset.sh` (the AXI4-Lite readies
low while the slave is in reset), `tests/scan_shift.py` (a shift through every
chain of a stitched netlist; `make strip-scan-shift` runs it on the strip with
every tile instance's netlist), `tests/check_floorplan.py` (outline, pins,
layers and chains of the placed tile), `tests/vt_share.py` (the SLVT share of
a netlist), `tests/flat_timing.tcl` (`make flat-timing`: setup and hold of
the whole hierarchy at SS and FF), the clock reports
`make tile-clock-report` and `make strip-clock-report`, the
delay-annotated simulation of the routed tile's write lanes, `make
lane-timing-check`, and `tests/layout_counts.py` (hold buffers, port
buffers and placed cells of a routed netlist, against a bar). Beside them,
`tests/compare_layouts.py` compares two layouts' outline, pins, pin order,
blocks and grid, `tests/hold_classes.tcl` classes a tile's hold buffers by
the end they serve, and `tests/power_groups.tcl` splits a sign-off power
run by group.
