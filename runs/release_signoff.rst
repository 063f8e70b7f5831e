Release 1.0: both levels signed off after closure
=================================================

Both levels were rebuilt from a clean checkout of bd8ad5e in an empty
build folder on a new machine, with ``make -j2 signoff SIGNOFF_JOBS=4``.
The layout is the one of the trials in run record "Clock structure and
boundary hold": the tile's least delay of -15 ps on its PHY and TSV
inputs, no hold padding at the strip, the ``clk_cfg`` gates held at their
size, and the tree builder's clock trees. Every layout stage reran by the
content of its inputs, and the flow's last reports equal those of the
trial build (tile setup +34.4 ps and hold +3.2 ps, strip setup +75.3 ps at
SS and hold +8.5 ps at FF, no loop, no router violation).

Changes since the last whole runs
---------------------------------

The whole runs of 29a8002 (run record "Both levels signed off from a
clean checkout") are the reference. Since then:

* The locked limits hold the die-area goals of both levels, which the
  outlines meet (11,139.83 against 11,140 um\ :sup:`2` and 115,813.33
  against 115,814 um\ :sup:`2`).
* The tile's PHY and TSV inputs have a least delay of -15 ps, and the
  strip pads no hold end that meets its margin. The strip has 194 hold
  buffers instead of 3,607, 48 of them in the south band instead of 1,070.
  The tile has 7,687 instead of 6,995.
* The ``clk_cfg`` gates keep the smallest gate cell, and the strip routes
  with no loop. The finishing stage now fails on any loop.
* The testbench checks the cycle at which ``phy_ready`` rises after each
  reset pin is released, which catches the three reset-stretch mutants
  of ``reset_sync`` that survived before.
* The map sweep of ``repair`` covers every channel (see below).

The strip's record run
----------------------

The tile's run passed. The strip's run started while the tile's run was
still going, because ``make -j2`` let both start once their layouts were
built, and it failed one check:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail hbm_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL hbm_strip (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

With no finished run of the tile, the strip's power and IR checks also
counted no power inside the tiles. They passed with 10.83 mW and a drop
of 0.42%, which are not the strip's figures. The strip's run now waits
for the tile's (``make signoff``), the record rows of that run were
committed without its power, and a run of the power check alone
(``--only power --record``), after the tile's run had finished, recorded
176.80 mW. The release runs below judge the strip whole again.

The same run left one mutant of 30 alive at the strip, above the
specification's bar of 26:

.. code-block:: text

   note: survivor 27 (all): rtl/read_steering.sv:45: bit 0 of a constant inverted in 'POS_BITS'(i + 1) >= first', in the logic of u_tile6.u_pc0.u_read_steering.g_group[3].g_lane[13].next_past_high

The map sweep of ``repair`` had covered channel 0 alone, so a wrong lane
compare in another tile instance went unseen. The sweep now runs on every
channel (Verification, section Runs). With this change made by hand
in a copy of the RTL, the old ``repair`` run passed and the new one failed
with 200 mismatches. The release runs use the new testbench.

Release runs
------------

From the same build, at commit 761659f (bd8ad5e with the testbench
change, the ordering fix and the record), ``make release-tile`` and
``make release-strip`` ran side by side, with four and six jobs, and the
strip against the tile's finished record run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hbm_tile``, 29a8002
     - ``hbm_tile``, release
     - ``hbm_strip``, 29a8002
     - ``hbm_strip``, release
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks, ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, ``--release``
   * - setup slack, worst of SS, TT, FF and both modes (ps)
     - +115.9
     - +127.0
     - +91.1
     - +94.1
   * - hold slack (ps)
     - +6.4
     - +5.4
     - +7.8
     - +5.8
   * - static IR drop at the workload's power, worst rail
     - 0.24%
     - 0.23%
     - 1.71%
     - 1.71%
   * - power, workload (mW)
     - 20.57
     - 20.75
     - 176.59
     - 176.80
   * - hold buffers
     - 6,995
     - 7,687
     - 3,607
     - 194
   * - cells placed
     - 37,143
     - 37,835
     - 29,931
     - 26,654
   * - cell area (um2), utilization
     - 6,783.8, 64.0%
     - 6,814.2, 64.3%
     - 3,333.8, 80.6%
     - 3,052.6, 80.3%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 98.2%
     - 100%, 98.2%
     - 100%, 99.1%
     - 100%, 99.1%
   * - gate-level runs, router violations, DRC
     - 22 of 22, 0, 0
     - 22 of 22, 0, 0
     - 22 of 22, 0, 0
     - 22 of 22, 0, 0
   * - time of the whole run
     - 61 min
     - 80 min
     - 113 min
     - 101 min (six jobs)

The strip's report:

.. code-block:: text

   signoff 1.6d: hbm_strip (block, asap7); logs in build/release/hbm_strip
   PASS  slack        36 of 36 items passed, 571 s
   PASS  power        4 of 4 items passed, 1582 s
           note: each hbm_tile counts with the 20.75 mW of its own run
   PASS  ir           2 of 2 items passed, 2244 s
   PASS  gatesim      22 of 22 items passed, 2832 s
   PASS  mutants      2 of 2 items passed, 4834 s
   PASS  drc          3 of 3 items passed, 6058 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hbm_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The strip's levels check took the tile's record run of the same build
(``build/signoff/hbm_tile/report.json says PASS``). The worst paths of
the tile, for setup and for hold, run from ``cfg_map`` inputs to the map
registers. The strip's worst hold path at FF is a scan path between two
register bus stages, 5.8 ps, where the strip no longer pads ends that
meet the margin.

``make handoff`` then ran on the same build with both release runs as its
sign-off runs (``TILE_SIGNOFF`` and ``STRIP_SIGNOFF``).

It wrote 24 files (632.4 MB) with a manifest that names commit 761659f
with a clean tree and both runs at PASS with no source changed since:

.. code-block:: text

   IR PER TILE PASS: limit 3.0% per rail
   manifest: 24 files, 632.4 MB, commit 761659f50e04, clean
     hbm_tile: PASS in build/release/hbm_tile, sources changed since: none
     hbm_strip: PASS in build/release/hbm_strip, sources changed since: none

``make handoff-check`` had passed on the same views before: the strip's
abstract has 10,727 pins on M1 to M9 with no fault against the layout, and
its Liberty views differ from timing of the routed strip by at most
1.64 ps over 42,852 arcs at each corner and load, against 2 ps
(``tsv_ch3_pc0_wr_lane[137]``, slow corner, 0 ps and 3 fF).

The order differs from the one planned (``make signoff``, then
``make handoff``, then the release runs). The strip's record run failed on
its levels check as described above, so the hand-off was made after the
release runs, from them. The release runs judged the same files that the
hand-off copies.

Not judged by sign-off, and checked by the project's own scripts on the
same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make tile-clock-report``
     - ``clk_core`` 181.7 ps insertion and 15.1 ps skew, ``clk_phy``
       196.9 and 14.7 ps, at SS with derates (limits 350 and 80 ps)
   * - ``make strip-clock-report``
     - insertion to the tile registers 420.1 ps (``clk_core``) and
       445.7 ps (``clk_phy``) at SS, skew across the hierarchy 41.9 and
       45.9 ps (limits 595 and 100 ps)
   * - ``make strip-clock-structure``
     - report written: 194 hold buffers, clock power 2.77 mW at TT, the
       worst ``cfg_`` hold path at FF with 9.7 ps of common path credit
   * - ``make flat-timing``
     - SS setup +44.8 ps, hold +33.6 ps; FF setup +261.3 ps, hold +5.8 ps
   * - ``tests/ir_per_tile.py`` (in ``make handoff``)
     - worst VDD 1.99% (``u_tile6``), worst VSS 2.14% (``u_tile7``) at
       1.25 times the workload's power, limit 3%, every instance under
       its bound
   * - ``tests/fifo_jitter.sh``
     - pass, with the one-slot slip listed as a known miss at three
       depths
   * - ``tests/four_state.sh``
     - pass, control outputs known for 256 cycles after reset
   * - ``tests/depth_sweep.sh``
     - pass at depths 3 to 6, 6 cycles of read latency and 200 cycles per
       100 bursts
   * - ``tests/scan_shift.py``, tile, serial
     - pass, 3,697 shift cycles, 463 s
   * - ``make strip-scan-shift``
     - pass, six chains, 284 s
   * - ``tests/vt_share.py``
     - tile 7.73% (2,923 of 37,835 cells), strip 1.83% (489 of 26,654)
   * - ``make handoff-check``
     - CHECK VIEWS PASS

The worst flat setup path at SS is the bound of one period on
``rst_core_n`` to the first synchronizer stage in ``u_tile7``: 854.1 ps
through the strip's buffer chain and the tile's input buffer, against
898.9 ps. The strip's own run sees this path only up to the tile's pin,
and the tile's own run only from its pin.

The test command of the README (``.ci/run``, which runs ``make check``)
passed 11 of 11 checks at 55accaa, with an empty home folder in a fresh
checkout and build folder, in 1,580 s beside the strip's release run. At
e392dbe, which drops the file headers of the check scripts, it passed 11
of 11 again in 1,435 s with the machine to itself, and ``make
flat-timing`` on the release build gave the same slack as above. The
strip's bench is the longest check (1,435 s with its mutants), since the
``repair`` run now takes 68 us instead of 16, so CI is over its aim of 20
minutes.

Not checked
-----------

* The strip's DRC deck ran on 240 of the die's 1,200 windows, and the
  tile's on 36 of 126, as sign-off draws them.
* The strip's scan shift loads every flop and shifts 256 cycles. A full
  serial shift of the strip passed once, on the build of 29a8002.
* A one-slot FIFO slip at one phase case stays unreported, and the FIFO
  jitter check lists it as a known miss at each depth (Interface, section
  FIFO slips).
