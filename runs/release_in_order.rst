Release 1.0 from one clean checkout, in order
=============================================

Both levels were built and judged from one clean checkout of e4c845a in an
empty build folder, on a new machine, with the three steps of the release
in their planned order, each started after the one before had ended:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
     - time
   * - sign-off with the record, then the project's own checks
     - ``make -j2 signoff SIGNOFF_JOBS=8``
     - layout of both levels rebuilt, SIGNOFF PASS at both levels, every
       own check passed
     - 3 h 27 min in all, of which the tile run took 52 min, the strip
       run 72 min and the own checks 80 min
   * - hand-off views
     - ``make -j3 handoff``, which runs the view check
     - 24 files with their manifest; CHECK VIEWS PASS
     - 10 min
   * - release runs
     - ``make -j2 release SIGNOFF_JOBS=7``
     - SIGNOFF PASS at both levels with ``--release``, record checks
       included
     - 86 min (tile 59 min, strip 86 min)

In the first release build (run record "Release 1.0: both levels signed
off after closure"), the strip's record run started before the tile's had
ended and failed its levels check, and the hand-off was made after the
release runs, from them. Here ``make signoff`` ran the strip after the
tile, and the hand-off came from the record runs in ``build/signoff/``, as
the Integration document describes.

Changes since the first release build
-------------------------------------

The first release build was made from the files of bd8ad5e and judged at
761659f. Between 761659f and e4c845a, the flow scripts, constraints,
testbench and check scripts changed only in comments (the file headers
were dropped and some comments rephrased); with comment lines and blank
lines taken out, every changed file of ``constraints/``, ``flow/``,
``tb/`` and ``tests/`` equals its copy in 761659f. The other changes are
in the documents, the run records and the README. ``runs/signoff.csv``
is the same as at 761659f, and the two record runs left it unchanged.

Layout
------

Every stage reran, from synthesis to the GDS, because the build folder
was empty. The whole layout of both levels took 5 minutes (synthesis of
the tile at 14:04:42, tile GDS at 14:07:33, strip GDS at 14:09:45, four
threads a stage), and the flow's last reports equal those of the first
release build:

.. code-block:: text

   hbm_tile   finish: setup 34.4 ps (total 0.0), hold 3.2 ps (total 0.0)
   hbm_strip  finish: slow setup 75.3 ps (total 0.0), hold 32.6 ps (total 0.0)
   hbm_strip  finish: fast setup 258.3 ps (total 0.0), hold 8.5 ps (total 0.0)

Record runs
-----------

The tile's run took 52 minutes with eight jobs and the strip's, which
started when the tile's had ended, 72 minutes with eight jobs. The
strip's levels check took the tile's record run of the same build.

.. code-block:: text

   SIGNOFF PASS hbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4296 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hbm_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that both runs wrote to ``runs/signoff.csv`` are those of the
first release build to the last digit (tile setup 127.02 ps, hold
5.375 ps, 20.746 mW; strip setup 94.052 ps, hold 5.773 ps, 176.8 mW).

The project's own checks (``make own-checks``) then ran on the same build
and all passed, in 80 minutes:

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
     - report written: 194 hold buffers, clock power 2.773 mW at TT, the
       worst ``cfg_`` hold path at FF with 9.7 ps of common path credit
   * - ``tests/fifo_jitter.sh``
     - pass, 96 runs, with the one-slot slip listed as a known miss at
       three depths
   * - ``tests/four_state.sh``
     - pass, control outputs known for 256 cycles after reset
   * - ``tests/depth_sweep.sh``
     - pass at depths 3 to 6, 6 cycles of read latency and 200 cycles per
       100 bursts
   * - ``tests/scan_shift.py``, tile, serial
     - pass, four chains, 3,697 shift cycles, 407 s
   * - ``make strip-scan-shift``
     - pass, six chains, one load and 256 shift cycles, 152 s
   * - ``tests/vt_share.py``
     - tile 7.73% (2,923 of 37,835 cells), strip 1.83% (489 of 26,654)
   * - ``tests/ir_per_tile.py``
     - worst VDD 1.99% (``u_tile6``), worst VSS 2.14% (``u_tile7``) at
       1.25 times the workload's power, limit 3%
   * - ``make flat-timing``
     - SS setup +44.8 ps, hold +33.6 ps; FF setup +261.3 ps, hold +5.8 ps

Hand-off
--------

``make -j3 handoff`` ran next, with the record runs as its sign-off runs,
in 10 minutes. It builds the strip's abstract and timing views (one
session a corner), the mode SDC of each level, the workload's activity on
both final netlists, the drop of each tile instance and the view check,
and writes the manifest:

.. code-block:: text

   CHECK VIEWS PASS
   BENCH PASS
   IR PER TILE PASS: limit 3.0% per rail
   manifest: 24 files, 632.4 MB, commit e4c845a188c8, clean
     hbm_tile: PASS in build/signoff/hbm_tile, sources changed since: none
     hbm_strip: PASS in build/signoff/hbm_strip, sources changed since: none

The view check found no fault in the abstract (10,727 pins on M1 to M9),
and the Liberty views differ from timing of the routed strip by at most
1.64 ps over 42,852 arcs at each corner and load, against 2 ps
(``tsv_ch3_pc0_wr_lane[137]``, slow corner, 0 ps and 3 fF). The drop of
each tile instance is the one of the own checks above.

Release runs
------------

``make -j2 release SIGNOFF_JOBS=7`` ran both levels with ``--release``
side by side, seven jobs each, against the committed record, which the
record runs had left as it was. Their record checks compare every figure
with ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hbm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 4223 s
   PASS  drc          3 of 3 items passed, 5167 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hbm_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 59 minutes and the strip's 86 minutes.

Results
-------

Every figure equals the one of the first release build, whose release
runs judged it at 761659f.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hbm_tile``, 761659f
     - ``hbm_tile``, e4c845a
     - ``hbm_strip``, 761659f
     - ``hbm_strip``, e4c845a
   * - verdict of the release run
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack, worst of SS, TT, FF and both modes (ps)
     - +127.0
     - +127.0
     - +94.1
     - +94.1
   * - hold slack (ps)
     - +5.4
     - +5.4
     - +5.8
     - +5.8
   * - static IR drop at the workload's power, VDD and VSS
     - 0.21%, 0.23%
     - 0.21%, 0.23%
     - 1.71%, 1.54%
     - 1.71%, 1.54%
   * - power, workload (mW)
     - 20.75
     - 20.75
     - 176.80
     - 176.80
   * - cells placed, cell area (um2)
     - 37,835, 6,814.2
     - 37,835, 6,814.2
     - 26,654, 3,052.6
     - 26,654, 3,052.6
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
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

Setup, hold, IR, power, cell area, coverage and mutants of this build are
from its record runs (``build/signoff/``). The release runs printed the
same figures, and their record checks passed against ``runs/signoff.csv``.

The test command
----------------

The checks of the test command passed 11 of 11 at e4c845a in a fresh
clone with an empty home folder. They ran as ``python3
tests/run_checks.py --cores 7``, the script that ``make check`` runs,
given seven cores beside the record runs, and took 3,382 s.
That time is not comparable with the aim of 20 minutes, which assumes the
machine's 15 cores.

Not checked
-----------

* The DRC deck ran on 240 of the strip's 1,200 windows and 36 of the
  tile's 126, as sign-off draws them.
* The strip's scan shift loads every flop and shifts 256 cycles. The full
  serial shift of the strip was not run on this build. It passed on the
  builds of 29a8002 and bd8ad5e.
* A one-slot FIFO slip at one phase case stays unreported, and the FIFO
  jitter check lists it as a known miss at each depth (Interface, section
  FIFO slips).
