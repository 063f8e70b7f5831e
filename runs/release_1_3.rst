Release 1.3: every ready low in its logic's reset
=================================================

Release 1.3 changes two ready outputs and lays out both levels afresh with
the scripts of Release 1.2 and one new setting. The outline, tile
placement, channels, power grid and the tile's pins are those of Release
1.2, but 118 of the strip's west-edge pins moved (section Outline, pins and
grid).

Every figure below comes from one clean checkout in an empty build folder
unless it says otherwise. That checkout was first of 7c3bfaa, whose ``make
-j2 signoff-tile signoff-strip`` rebuilt both levels and ran both record
runs. Their figures were committed as ``runs/signoff.csv`` in cb48834,
and the checkout was moved there, where the file equalled the one that the
record runs had written. ``make own-checks``, ``make handoff`` and ``make -j2
release`` then ran in that checkout.

The defect
----------

``phy_ready`` was registered from ``!phy_reset``, and ``phy_reset`` is a
register after the pins' synchronized copies in ``clk_phy``. After
``rst_core_n`` or ``rst_phy_n`` fell, ``phy_reset`` rose on the fourth
``clk_phy`` edge and the PHY side took its reset values on the fifth, but
``phy_ready`` was still high in the cycle that the fifth edge ends. A
command or write half presented in that cycle was taken at edge 5 and
dropped by the reset on the same edge. The locked testbench's reset task now
checks ``phy_ready`` in that cycle. With the RTL of Release 1.2 (9fa9ad9),
the strip's bench passed 11 of its 15 items: ``reset_core``, ``reset_phy``,
``phase`` and ``slip`` failed on this check.

.. code-block:: text

   fail run/test=reset_core,seed=2: BENCH FAIL 15 mismatches, after: 2092.692 ns mismatch: ch0 phy_ready
        high in the cycle that ends with the fifth clk_phy edge after rst_core_n fell, while the PHY side is in reset

The ``phy_ready`` register now also takes the inputs of ``phy_reset``, so it
falls on edge 4 (ce7f226). Its rise still waits for both FIFOs of both
pseudo-channels and is unchanged.

The AXI4-Lite slave had the same cause. Its registers, readies included,
were reset by the top's synchronized configuration reset, which rises on a
``clk_core`` edge that may fall between two ``clk_cfg`` edges, so the
readies were high in the first cycle of that reset and the slave took its
reset values at the end of it. The slave now takes the reset through a
register of its own on ``clk_cfg``, and its readies also take that
register's input, so they fall on the edge on which the slave enters reset,
the fourth ``clk_core`` edge after ``rst_cfg_n`` falls as before. The
locked testbench resets the configuration logic only with a write and a
read in flight, when the readies are low anyway, and a copy of the slave
whose ``awready`` lacked the new term passed all 15 of the strip's bench
runs. ``tests/axil_reset.sh`` (74ebddd) resets the slave behind the top's
synchronizer and divider 64 times with an idle master: it passes on the
RTL, and on that copy it fails in every reset, as does the new assertion
``ready_low_in_reset``.

.. code-block:: text

   readies high again after edge 13 from the release
   AXI RESET PASS: 64 resets, readies low from edge 4 after each fall

   fault ready_late_in_reset:
   ERROR trial 0: ready high in the cycle that ends with edge 5 after rst_cfg_n fell (aw 1 w 0 ar 0)
   ERROR: .../rtl/axil_slave.sv:218: [ProcAssertFail] concurrent assertion failed

With both changes the bench passed at both levels (15 of 15 runs each, read
latency 6 cycles, 200 cycles per 100 bursts), and the mutant checks on the
working tree caught 30 of 30 mutants and 20 of 20 control mutants at both
levels (two of the strip's by a hang), with one mutant at each level
replaced as proved equivalent.

The tile's power
----------------

The first clean checkout, of ce7f226, laid out the new RTL with the scripts
of Release 1.2. Its tile record run passed every check but ``goals``:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 20.025 (at most 20)
   figures: ... cell_area_um2=6430.1 wire_length_um=2.3372e+05 power_mw=20.025 period_ns=0.94118
            setup_slack_ns=0.067826 hold_slack_ns=0.003985

The RTL change is a few gates, but the layout moved with the netlist. By
``tests/power_groups.tcl`` on sign-off's run, the other logic drew 3.555 mW
against 3.506 mW in Release 1.2, with 1.3% more wire, and the registers
0.025 mW less. The power goal had 11 uW of margin in Release 1.2, so such a
change takes it. The layout had +67.8 ps of setup at SS, while the only
setup recovery ran after routing and only on paths with more than 1% of the
period in hand.

From 7c3bfaa the tile's placement, the clock tree stage's repairs and the
repairs on global routes give setup slack beyond the target to area and
power (the router's hook ``tools/hooks/tile_optimize.tcl``). The strip
keeps the stock settings. On the working build, sign-off's power check read
19.571 mW with setup +59.4 ps and hold +3.25 ps, and two runs of the
stages gave byte-identical final netlists and DEFs.

Before and after
----------------

Release 1.2 is its record run at 026917e (run record "Release 1.2: hold and
port buffers recovered"). The first 1.3 layout is the tile record run at
ce7f226, and Release 1.3 is the record runs at 7c3bfaa.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.2
     - tile, first 1.3 layout
     - tile 1.3
     - strip 1.2
     - strip 1.3
   * - sign-off
     - PASS, 27 checks
     - FAIL, goals (20.025 mW)
     - PASS, 27 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - synthesized cells
     - 24,663
     - 24,646
     - 24,646
     - 12,852
     - 12,862
   * - placed cells (SLVT share)
     - 31,844 (7.46%)
     - 31,836
     - 30,329 (8.00%)
     - 26,188 (3.05%)
     - 26,452 (1.98%)
   * - hold buffers, port buffers, clock cells
     - 1,387, 1,532, not counted
     - not counted
     - 1,408, 1,533, 813
     - 118, 10,723, not counted
     - 123, 10,723, 300
   * - cell area (um2), utilization after routing
     - 6,444.1, 60.9%
     - 6,430.1, 60.7%
     - 6,313.8, 59.6%
     - 3,026.9
     - 3,046.5
   * - power at the workload (mW)
     - 19.989
     - 20.025
     - 19.571
     - 170.04
     - 166.73
   * - power by group: hold buffers, port buffers, clock tree, registers,
       other logic (mW)
     - 0.276, 0.874, 3.714, 11.618, 3.506
     - 0.288, 0.879, 3.709, 11.593, 3.555
     - 0.288, 0.876, 3.443, 11.468, 3.494
     - own cells 10.13 in all
     - own cells 10.17 in all
   * - setup / hold, func, SS / TT / FF (ps)
     - +74.6 / +3.0 at the worst corner
     - +67.8 / +12.6, +185.8 / +10.4, +226.6 / +4.0
     - +59.4 / +5.2, +173.0 / +6.5, +217.4 / +3.2
     - +96.1 / +2.0 at the worst corner
     - +137.5 / +25.0, +248.4 / +14.4, +293.6 / +3.2
   * - setup / hold, shift, SS / TT / FF (ps)
     - not repeated here
     - +447.6 / +12.6, +620.4 / +10.4, +713.4 / +4.0
     - +466.9 / +5.2, +632.0 / +6.5, +721.4 / +3.2
     - not repeated here
     - +475.2 / +25.0, +599.2 / +14.4, +671.4 / +3.2
   * - static IR drop, VDD / VSS
     - 0.21% / 0.22%
     - 0.24% (worse rail)
     - 0.20% / 0.21%
     - 1.65% / 1.48%
     - 1.61% / 1.45%
   * - wire length (um)
     - 230,621
     - 233,716
     - 229,815
     - 259,405
     - 263,840
   * - clock skew and insertion in sign-off (ps)
     - not repeated here
     - 12.1, 179.5
     - 13.9, 180.1
     - not repeated here
     - 28.7, 442.4

Record runs
-----------

.. code-block:: text

   SIGNOFF PASS hbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6313.8 wire_length_um=2.2981e+05 power_mw=19.571 period_ns=0.94118
            setup_slack_ns=0.059412 hold_slack_ns=0.00325
   SIGNOFF PASS hbm_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=3046.5 wire_length_um=2.6384e+05 power_mw=166.73 period_ns=0.94118
            setup_slack_ns=0.13751 hold_slack_ns=0.003201
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s

Both record runs, with ``make -j2`` and 12 jobs each, took 50 minutes from
the empty build folder (07:38 to 08:28). The strip's own power is its
166.73 mW less eight tiles at 19.571 mW. Its cell area rose by 19.6 um2 and
its placed cells by 264 with the new tile views, within its goal of
3,050 um2. The tile's layout has 18 cells other than hold buffers sized into
hold cells (15 rebuffer cells, 2 slew buffers and one synthesized buffer),
against 438 in Release 1.2, and no strip port buffer is a hold cell (3 in
1.2). The strip's DRC deck ran on 240 of its 1,200 windows and the tile's
on 36 of 126, as sign-off draws them.

Own checks
----------

``make own-checks`` ran in the checkout of cb48834, beside the release
runs. The tile's clock report gave 11.4 ps of skew and 183.1 ps of
insertion for ``clk_core`` and 15.5 ps and 201.3 ps for ``clk_phy`` (limits
80 and 350 ps). The strip's gave 37.6 ps and 417.4 ps for ``clk_core`` and
30.6 ps and 447.6 ps for ``clk_phy`` at SS (limits 100 and 595 ps). FIFO
jitter passed with its 3 known misses, four-state passed, and the depth
sweep passed at depths 3 to 6 with read latency 6 and 200 cycles per 100
bursts. The tile's scan shift (3,697 cycles, 241 s) and the strip's (load
and 256 cycles, 85 s, chain 5 now 2,280 flops) passed with every write lane
low in every shift cycle. The lane simulation passed (31,998 ``clk_core``
cycles at SS and FF, 18,984 with every lane held). The SLVT share is 8.00%
at the tile and 1.98% at the strip. The tile has 1,408 hold buffers against
its bar of 3,843. The drop at each tile instance at 1.25 times the
workload's power passed, worst 1.91% on VDD (``u_tile6``) and 1.88% on VSS
(``u_tile7``). Flat timing passed at SS (setup +59.4 ps, hold +25.0 ps) and
FF (setup +293.8 ps, hold +3.2 ps). The strip's placed cells failed their
bar, as listed:

.. code-block:: text

   flat slow: setup 59.4 ps, hold 25.0 ps
   flat fast: setup 293.8 ps, hold 3.2 ps
   LAYOUT COUNTS FAIL: 26452 placed cells against at most 20000

The test command passed all 15 checks in 608 s in a fresh clone of cb48834
with an empty ``HOME``, on the idle machine after the release runs.

Hand-off
--------

``make handoff`` wrote 24 files, 616.1 MB, with the manifest naming commit
cb48834, clean, and both record runs as PASS with no source changed since.
The strip's abstract and Liberty views lie within 1.74 ps of the routed
strip at every compared point (2 ps allowed).

.. code-block:: text

   manifest: 24 files, 616.1 MB, commit cb48834648e1, clean
     hbm_tile: PASS in build/signoff/hbm_tile, sources changed since: none
     hbm_strip: PASS in build/signoff/hbm_strip, sources changed since: none

Release runs
------------

``make -j2 release`` ran with six jobs a level, beside the own checks, and
took 46 minutes (08:28 to 09:14).

.. code-block:: text

   SIGNOFF PASS hbm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hbm_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Full serial shift of the strip
------------------------------

Run by hand in the same checkout after the hand-off, with ``--jobs 4`` and
``--low-in-shift`` on every write lane, without ``--load``:

.. code-block:: text

   pass chain 0 (clk_core, through 8 x hbm_tile): 27529 flops, pattern out after 27529 cycles
   pass chain 5 (clk_cfg): 2280 flops, pattern out after 2280 cycles
   pass low in shift: 2432 ports (tsv_ch?_pc0_wr_lane[*], tsv_ch?_pc1_wr_lane[*]) low from time 0 through all 27785 edges
   6 chains, 27785 shift cycles, 3248 s
   SCAN SHIFT PASS

Outline, pins and grid
----------------------

``tests/compare_layouts.py`` compared the final DEFs of this build with a
layout of Release 1.2 rebuilt from a clean checkout of 64971ca (``make -j2
tile-gds strip-gds``). The tile compares equal (outline, 1,540 pins, pin
order, 63,110 grid wires, exit 0). The strip's outline, 8 blocks, 7 gaps
and 60,842 grid wires compare equal, but 118 pins of its west edge moved
and the check fails:

.. code-block:: text

   pins         FAIL  10727 compared
       cfg_phase: ... PLACED (0.042 17.196) N -> ... PLACED (0.042 19.98) N
       rst_cfg_n: ... PLACED (0.042 33.516) N -> ... PLACED (0.042 30.156) N
   pin order    FAIL  10725 compared
       west 2: s_axil_rdata[10] -> scan_in[5]

The pin placer places the west edge from the netlist, and the AXI4-Lite
slave's new register moved it. Holding that edge to the pins of 1.2 needs a
new strip layout and sign-off, which was not run, so the moved pins are
listed in the README and the Integration document.

What failed on the way
----------------------

The tile record run of the first clean checkout (ce7f226), at 20.025 mW
against the power goal of 20.0 mW. That checkout's strip record run did
not start, because ``make`` stops after the tile's failure. A run of the
strip's configuration on that checkout without ``--record``, with the
failed tile, had passed every check it reached when it was stopped for the
second checkout. The bench on a copy of the AXI4-Lite slave without the
new ready term passed, as described above, which is why the slave has a
check of its own.

What was not checked
--------------------

* The strip's bar of 20,000 placed cells, which a buffer at every port
  rules out (Specification, section Release 1.2). Its own check fails as a
  listed miss.
* A layout in which the tile's recovery of spare slack runs with the hold
  cells barred. In this layout it sized 18 cells other than hold buffers
  into hold cells.
* A deeper use of the workload for power in the layout (the router can
  price the power of a port test in placement and repair), since the tile
  met its goal with the spare slack alone.
* The cause of the strip's 19.6 um2 of extra cell area, within its goal.
* Port-level behaviour of the AXI4-Lite slave with a master that is busy
  when ``rst_cfg_n`` falls: ``tests/axil_reset.sh`` drives an idle master,
  and the locked bench a master with accesses in flight.
