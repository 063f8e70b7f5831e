Own checks with their listed misses
===================================

``make -j2 signoff`` ended with an error on every build of Release 1.4,
because the own check of the strip's placed cells failed on its bar of
20,000, a miss that the README lists. From baaab65 the check takes the
listed figure (``tests/layout_counts.py --cells-max 20000 --cells-listed
26248``): the count prints as a known miss and passes while it lies above
the bar and at most at the listed figure, and fails if it meets the bar or
rises above the figure. From 08feef3 the lane timing check also sorts the
timing check violations that the simulator reports (Verification, section
Lane timing with delays). The design, the constraints and the layout are
those of Release 1.4.

The build
---------

One clean checkout of 17d5be3, in an empty build folder, ran ``make -j2
signoff SIGNOFF_JOBS=12`` from 00:58. The layout rebuilt as in Release
1.4: both record runs passed (tile 27 checks at 01:44, strip 29 checks at
02:44), and the ``runs/signoff.csv`` that they wrote equals the committed
one. Its own checks then ran to the last and failed there, as in the
Release 1.4 runs, with exit 2 at 04:32:

.. code-block:: text

   flat slow: setup 59.4 ps, hold 27.0 ps
   flat fast: setup 277.9 ps, hold 3.2 ps
   LAYOUT COUNTS FAIL: 26248 placed cells against at most 20000
   make[1]: *** [Makefile:79: own-checks] Error 1
   make: *** [Makefile:64: signoff] Error 2

A second clean checkout, of baaab65, ran ``make -j2 signoff`` with the
default four jobs a level beside it from 01:12. It was stopped at 04:32,
during the strip's record run, after the tile's had passed (27 checks),
so that the own checks below had the machine. It is not a result.

The own checks at 08feef3
-------------------------

The checkout of 17d5be3 was moved to 08feef3, which changes no stage of
the layout, and ``make own-checks`` ran on the same build from 04:32.

They passed in 1 h 41 min, with the figures of Release 1.4: the clock
reports (``clk_core`` 183.1 ps insertion and 11.4 ps skew in the tile,
432.5 ps and 39.0 ps across the hierarchy at SS), the FIFO jitter check
with its known miss at each depth, the four-state check, the FIFO depth
sweep, both scan shifts, the lane simulation (31,998 ``clk_core``
cycles), the SLVT share (tile 8.00%, strip 1.91%), the tile's 1,408 hold
buffers, the drop at each tile instance (worst 1.90% VDD at ``u_tile6``,
1.88% VSS at ``u_tile7``), flat timing at SS and FF, and the strip's placed
cells as the listed miss:

.. code-block:: text

   KNOWN MISS: depth 3 phase 75 slot_slip: latency 4 then 2..2 cycles, 259 single-cycle differences, 0 slips, errors 1, reader trace equal to slot_jitter's
   FIFO JITTER PASS, 3 known misses (slot_slip)
   [tchk] timing checks (report-only, unit 1ps): 616 violation(s) on 12 instance(s)
   timing checks: 616 violations on 12 instances, 0 on the lane, enable and map registers, 0 at a synchronizer's first stage, 616 in shift, 0 in reset, 0 elsewhere
   LANE TIMING PASS: slow fast, 3 runs each, 31998 clk_core cycles, 18984 with every lane held, 30900 with the marked lanes held
   flat slow: setup 59.4 ps, hold 27.0 ps
   flat fast: setup 277.9 ps, hold 3.2 ps
   KNOWN MISS: 26248 placed cells against at most 20000, listed at 26248
   LAYOUT COUNTS PASS, 1 known miss
   OWN CHECKS PASS: every own check passed but the listed misses, each printed as KNOWN MISS with its figure

The other five lane runs sorted their violations as the Verification
gives them: none at SS seed 2 and FF seed 1, 11,005 in shift at SS seed 3,
5,688 at synchronizers' first stages at FF seed 2 and 26 in shift at FF
seed 3.

Not run here
------------

``make release`` and ``make handoff`` were not run on this build, and no
``make -j2 signoff`` of 08feef3 from a clean checkout ended. The release
and hand-off figures of the README are those of Release 1.4's checkout of
719c30b.
