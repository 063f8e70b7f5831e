Release 1.1: the ECO that holds a closed channel's write lanes low
=================================================================

Release 1.1 changes the routed tile of Release 1.0 by ECO, so that every
TSV write lane of a closed channel is low and every write lane is low in
scan shift (Specification, section Release 1.1 ECO; Interface, section
Failed TSV lanes). The strip keeps its layout, and only the tile inside it
changes.

The figures below come from two builds of the same files. The working
build was made from an empty build folder with the files of d54e50a, after
which the ECO stages ran as they were written. Its record runs are in
``build/signoff/hbm_tile_eco`` and ``build/signoff/hbm_strip_eco``, and its
tile ``--release`` run in ``build/release/hbm_tile_eco``. A clean checkout
of f789c68 in an empty build folder then rebuilt both levels and the ECO
in 10 minutes (``make eco-layout eco-synth-tile strip-gds
tile-routed-views``, one stage at a time on four threads), and every file
below equals the working build's byte for byte:

.. code-block:: text

   16d1f02ef249  eco/hbm_tile/final/hbm_tile.def
   8b28bc5729ae  eco/hbm_tile/final/hbm_tile.v
   aae0ea5496cb  eco/hbm_tile/final/hbm_tile.spef
   fbca15242b3b  eco/hbm_tile/final/hbm_tile.gds
   72f6f654e52c  eco/hbm_tile/views_routed/hbm_tile_slow.lib
   aa24136f522c  eco/hbm_tile/views_routed/hbm_tile_fast.lib
   e1e301a96b0b  eco/hbm_tile/views_routed/hbm_tile_typical.lib
   08156d292b68  eco/hbm_tile/views_routed/hbm_tile.lef
   826529065d2a  eco/hbm_tile/synth/hbm_tile.v
   cf59f3fac15f  eco/hbm_strip/final/hbm_strip.gds
   b52b8efc2835  hbm_tile/final/hbm_tile.def      (Release 1.0, unchanged)
   4c894ca62f63  hbm_strip/final/hbm_strip.def    (Release 1.0, unchanged)

The ``--release`` runs of both levels were made in that clean checkout
(section Release runs). A third build, of 8857b5d in another clean
checkout and an empty build folder, ran ``make -j2 signoff``, ``make
handoff`` and ``make release`` in that order (section In order from one
clean checkout). Its files listed above have the same hashes, and every
figure of its record and release runs equals the one given below.

The ECO
-------

``flow/hbm_tile/10_eco.tcl`` reads the routed 1.0 tile, takes the fill
out, finds the lane registers, their inverters and port buffers, the
enable register and each valid register's branch of the ``scan_en`` tree
by query, and adds the cells of the plan. It legalizes them with every
released cell locked, destroys the wires of the nets whose pins changed,
routes incrementally, puts the fill back and writes the database, the
netlist and the parasitics. The whole stage takes about a minute and a
half.

.. code-block:: text

   eco: 655 cells added
   eco: 0 router rule violations
   eco: setup 108.1 ps (total 0.0), hold 3.1 ps (total 0.0)

The legalizer placed the added cells within 7.5 um of their targets, since
the band under the TSV pins is full. On the flow's extracted wires the lane
ports keep 205 ps of setup slack at the slow corner and 51 ps of hold at
the fast corner, and the lane registers' data pins 513 ps and 38 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - ECO
   * - cells added
     - 655
     - 655 (goal at most 1,310)
   * - cells moved, removed, resized
     - 0
     - 0, 0, 0
   * - nets rerouted
     - the touched nets and the new ones
     - 1,269
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - 0 changes each (``frozen``)
   * - strip: ports, netlist, clock tree, logic
     - unchanged
     - 0 changes each, 0 cells added, removed or resized
   * - strip: GDS outside ``hbm_tile``
     - unchanged
     - equal, 121 cells and 283,035 shapes compared
       (``make eco-strip-unchanged``)

Before and after
----------------

Release 1.0 is its in-order release build (run record "Release 1.0 from
one clean checkout, in order"). Release 1.1 is the working build's record
runs.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - strip 1.0
     - strip 1.1
   * - setup slack, func, SS / TT / FF (ps)
     - +127.0 / +199.8 / +234.2
     - +126.9 / +198.8 / +234.2
     - +94.1 / +215.1 / +274.2
     - +94.1 / +215.1 / +274.2
   * - hold slack, func, SS / TT / FF (ps)
     - +26.1 / +14.2 / +5.4
     - +26.1 / +13.3 / +5.4
     - +33.6 / +18.8 / +5.8
     - +33.6 / +18.8 / +5.8
   * - setup slack, shift, SS / TT / FF (ps)
     - +487.1 / +644.6 / +729.4
     - +487.1 / +644.6 / +729.4
     - +185.3 / +441.9 / +581.6
     - +185.3 / +441.9 / +581.6
   * - hold slack, shift, SS / TT / FF (ps)
     - +26.1 / +14.2 / +5.4
     - +26.1 / +13.3 / +5.4
     - +33.6 / +18.8 / +5.8
     - +33.6 / +18.8 / +5.8
   * - power at the workload (mW)
     - 20.75
     - 20.69
     - 176.80
     - 175.69
   * - static IR drop, VDD / VSS
     - 0.21% / 0.23%
     - 0.20% / 0.23%
     - 1.71% / 1.54%
     - 1.70% / 1.53%
   * - drop at each tile instance, 1.25 x peak load, worst VDD / VSS
     - (at the strip)
     - (at the strip)
     - 1.99% (``u_tile6``) / 2.14% (``u_tile7``)
     - 1.98% (``u_tile6``) / 2.09% (``u_tile7``)
   * - placed cells (SLVT share)
     - 37,835 (7.73%)
     - 38,490 (7.59%)
     - 26,654 (1.83%)
     - 26,654 (1.83%)
   * - cell area (um2)
     - 6,814.2
     - 6,872.9
     - 3,052.6
     - 3,052.6
   * - clock skew, insertion of the latest register (ps)
     - 13.2, 177.6
     - 13.2, 177.6
     - 22.6, 455.3
     - 22.6, 455.3
   * - wire length (um)
     - 232,600
     - 235,310
     - 260,845
     - 260,845

The clock figures are sign-off's own (``clock_skew_ns`` and
``clock_latency_ns``), which count each level's own registers only. The
power of the tile falls by 0.05 mW and that of the strip by 1.11 mW, most
of it switching power. The cause was not analysed.

Record runs
-----------

.. code-block:: text

   SIGNOFF PASS hbm_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed     30 of 30, 20 of 20 caught
   PASS  coverage     3 of 3 items passed     lines 100%, branches 98.2%
   PASS  drc          3 of 3 items passed     the deck ran on 36 of the die's 126 windows

The strip's record run passed 28 checks, slack, DRC and levels included,
and failed two. ``frozen`` stopped with "frozen.start is the final layout
itself", because its start was the released DEF, which the strip's
layout of 1.1 equals byte for byte, and ``goals`` then had no figure of
added, moved or removed cells. The strip's ``[frozen]`` table now starts
from the released netlist, and a run of ``frozen`` and ``goals`` alone
found 0 changes in ports, netlist, clock tree and logic, with 0 cells
added, removed or resized. The figures that the record run wrote to
``runs/signoff.csv`` do not depend on that table.

The tile's ``--release`` run in the working build gave
``SIGNOFF PASS hbm_tile_eco: 29 passed`` with the record check.

Release runs
------------

In the clean checkout (5dae671, whose ECO and layout files are those of
f789c68 and 8403d8a), the tile's ``--release`` run was written to
``build/signoff/hbm_tile_eco``, where the strip's levels check reads it.
It took 49 minutes with seven jobs, and its figures equal those of the
working build's record run.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hbm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The strip's first ``--release`` run was started while the tile's was
still running, and failed two checks that read the tile's report when the
run starts, as the first release build of 1.0 did:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail hbm_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed
           fail power_mw: 10.148, recorded as 175.69 (within 3.51)
   SIGNOFF FAIL hbm_strip_eco (not signed off): 29 passed; failed: levels, record

Without the tile's report the strip counts no power for its eight tiles.
Every other check passed, slack, DRC and LVS among them. The second run, started once the
tile's had ended, passed in 71 minutes with eleven jobs, with the same
figures as the record run:

.. code-block:: text

   PASS  drc          3 of 3 items passed     the deck ran on 240 of the die's 1200 windows
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hbm_strip_eco: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make -j3 handoff HANDOFF_STRIP_SIGNOFF=build/release/hbm_strip_eco`` in
the clean checkout collected the views of Release 1.1 from the tile's
release run and the strip's second release run in 9 minutes. Its first
manifest failed twice: the work folders of the drop analysis and the mode
constraints lay under ``build/handoff``, where the manifest takes every
folder for a level, and the manifest took only a run named after its
level. Both were mended (578bd21), and the manifest was written:

.. code-block:: text

   CHECK VIEWS PASS          worst difference +1.64 ps (tsv_ch3_pc0_wr_lane[137], slow, 0 ps, 3 fF)
   IR PER TILE PASS          worst VDD u_tile6 1.98%, worst VSS u_tile7 2.09%, limit 3.0%
   manifest: 24 files, 639.4 MB, commit 578bd21d0afa, clean
     hbm_tile: PASS in build/signoff/hbm_tile_eco, sources changed since: none
     hbm_strip: PASS in build/release/hbm_strip_eco, sources changed since: none

A manifest given the strip's run for the tile fails with ``is the run of
hbm_strip_eco``.

In order from one clean checkout
--------------------------------

A clean checkout of 8857b5d, with ``build`` a link to an empty folder,
ran these three commands one after the other on 15 cores:

.. code-block:: text

   make -j2 signoff SIGNOFF_JOBS=11 SCAN_JOBS=12    09:13:36 to 10:32:45, 79 min, exit 0
   make handoff SIGNOFF_JOBS=11                      10:32:45 to 10:38:44,  6 min, exit 0
   make -j2 release SIGNOFF_JOBS=7                   10:38:44 to 11:13:11, 34 min, exit 0

Inside ``make signoff``, both levels, the ECO and the strip's GDS with
the ECO tile were built in 3 minutes (to 09:16:27), the tile's record run
took about 17 minutes and the strip's about 24, and the own checks on the
ECO build (``make own-checks-eco``) about 37. The record runs wrote the
same figures to ``runs/signoff.csv``, which stayed unchanged.

.. code-block:: text

   SIGNOFF PASS hbm_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hbm_strip_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks, in the order that ``make own-checks-eco`` runs them:

.. code-block:: text

   clock: clk_core  insertion 181.7 ps latest, skew 15.2 ps between late arrivals, limit 80 ps   PASS (tile)
   clock: clk_phy   insertion 196.8 ps latest, skew 14.6 ps between late arrivals, limit 80 ps   PASS (tile)
   clock:   insertion to tile registers 420.1 ps, limit 595 ps; skew across the hierarchy 41.9 ps (clk_core, SS)
   clock:   insertion to tile registers 445.7 ps, limit 595 ps; skew across the hierarchy 45.9 ps (clk_phy, SS)
   clock: PASS (strip, SS and FF)
   clock-structure: hold buffers 194
   96 runs, 0 failed, 3 known misses, 17 s
   FIFO JITTER PASS, 3 known misses (slot_slip)
   FOUR STATE PASS: control outputs known for 256 cycles after reset
   SCAN SHIFT PASS                    tile, 4 chains, 3697 shift cycles, 187 s
   SCAN SHIFT PASS                    strip, 6 chains, 1 load and 256 shift cycles, 102 s
   GDS OUTSIDE BLOCK PASS             121 cells outside hbm_tile compared, 283035 shapes
   LANE TIMING PASS: slow fast, 3 runs each, 31998 clk_core cycles, 18984 with every lane held, 30900 with the marked lanes held
   SLVT SHARE PASS: 7.59% against 32.0%   (tile, 2,923 of 38,490)
   SLVT SHARE PASS: 1.83% against 32.0%   (strip, 489 of 26,654)
   IR PER TILE PASS: limit 3.0% per rail  worst VDD u_tile6 1.98%, worst VSS u_tile7 2.09%
   flat slow: setup 44.8 ps, hold 33.6 ps     FLAT PASS: slow corner
   flat fast: setup 261.3 ps, hold 5.8 ps     FLAT PASS: fast corner

The depth sweep of the FIFOs passed at depths 3, 4 and 6 with the same
three known misses. The delay-annotated lane check (``make
eco-lane-timing``) took 127 s and applied the whole SDF at both corners
(38,491 cells, 635,307 of 635,307 paths at SS, 521,892 checks).

``make handoff`` took the views from the record runs:

.. code-block:: text

   IR PER TILE PASS: limit 3.0% per rail
   CHECK VIEWS PASS          worst difference +1.64 ps (tsv_ch3_pc0_wr_lane[137], slow, 0 ps, 3 fF), 2 ps allowed
   manifest: 24 files, 639.4 MB, commit 8857b5dea961, clean
     hbm_tile: PASS in build/signoff/hbm_tile_eco, sources changed since: none
     hbm_strip: PASS in build/signoff/hbm_strip_eco, sources changed since: none

``make release`` ran both levels side by side with seven jobs each. The
strip's levels check reads the tile's record run, which ``make signoff``
had left in ``build/signoff/hbm_tile_eco``, so it no longer has to wait for
the tile's release run. The tile's run took 21 minutes, the strip's 34:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hbm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hbm_strip_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both release runs gave the figures of the record runs to the last digit:
setup +126.88 ps and hold +5.45 ps at the tile, +94.05 ps and +5.77 ps at
the strip, power 20.693 mW and 175.693 mW, static drop 0.231% and 1.703%,
655 cells added at the tile, none at the strip.

The test command
----------------

The test command ran in a fresh clone of f5ed8ee, with an empty ``HOME``,
an empty build folder and nothing else running (``.ci/run``, which runs
``make check``): 17 of 17 checks passed in 580 s, against the aim of
20 minutes. The longest checks:

.. code-block:: text

   === mutants_strip_eco: PASS in 579 s, 1848 s of CPU
   === bench_strip_eco: PASS in 453 s, 697 s of CPU
   === bench_tile_eco: PASS in 448 s, 692 s of CPU
   === mutants_tile_eco: PASS in 272 s, 442 s of CPU
   === bench_tile: PASS in 202 s, 292 s of CPU
   === bench_strip: PASS in 196 s, 287 s of CPU
   === tile_early: PASS in 111 s, 278 s of CPU
   wall time 580 s
   17 passed, 0 failed

At f5ed8ee each level's mutants run apart from its bench and coverage.
The same checks in one run a level were not measured on this machine;
on the earlier one they took 1,343 s.

What failed on the way
----------------------

* The first plan closed the lanes with one AND gate at each port that took
  ``(enable || tsv_wr_valid) && !scan_en``, 329 cells. Its ECO met timing
  with 58 ps to spare, but the review of the plan showed that the gate
  races the new lane data after each close and passes pulses of up to
  110 ps (design review, row E1). The lane registers now load 0 instead,
  and the port gate takes only ``!scan_en``, for 655 cells.
* The first ECO gave an instance and a net one name, which stopped the
  netlist reader of the frozen check. The nets were renamed.
* ``except = ["FILLER_*"]`` under ``[frozen]`` matched no change, because
  fill does not count as a moved cell, and the check fails on an entry
  that matches nothing. It was taken out.
* A tile run started by hand after the RTL patch changed judged a stale
  reference netlist, and ``equiv`` failed on the 304 lane registers.
  ``make signoff-tile-eco`` synthesizes the reference first.
* The testbench was first written for the first plan's edges, and all
  eleven runs failed on the second plan, whose lanes stay open one edge
  longer and open one edge later. Its checks were rewritten to the edges
  of the Interface.
* The walk from each valid register's scan enable to the port met
  inverter pairs that repair had placed in the ``scan_en`` tree. The
  script counts the inversions and requires an even number.
* The first in-order build, a clean checkout of dd8ddae, passed both
  record runs (tile 28 checks, strip 30) and then stopped in its own
  checks: the strip's clock structure report found "no typical timing
  view of hbm_tile (TILE_LIB_TYPICAL)", because its make target did not
  name the tile's views, and in a working build they had always been
  there. The targets of both strip clock reports now name the tile's
  abstract and its three Liberty views (8857b5d). The own checks were
  started again in that build, but its machine stopped before they
  ended, and that build was lost. The whole sequence then ran again from
  a new clean checkout of 8857b5d (section In order from one clean
  checkout).

What was not checked
--------------------

* The gate-level simulation with delays (``make eco-lane-timing``) has
  ideal clocks at the tile's pins and no on-chip variation, and starts
  at the tile's enable pin, not at the AXI write (Verification, section
  Lane timing with delays).
* The two cases that depend on software order are tested for marks in
  one map word only (Verification, section Software order).
* The DRC deck ran on 36 of the tile's 126 windows and 240 of the strip's
  1,200, as sign-off draws them.
* The strip's clock reports time the unchanged strip with the tile's 1.0
  views. The tile's clock tree did not change (``frozen``, 0 changes), so
  the figures are those of 1.0.
* The full serial shift of the strip (27,785 cycles, about 95 minutes)
  is not part of ``make signoff``. It ran once, on the working build of
  Release 1.1, whose ECO files the in-order build reproduced byte for
  byte.
