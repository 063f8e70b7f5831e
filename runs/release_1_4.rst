Release 1.4: the strip's west-edge pins of Release 1.2
======================================================

Release 1.4 has the RTL and the tile layout of Release 1.3 and a new strip
layout, whose west-edge pins are those of Release 1.2. In Release 1.3 the
pin placer had moved 118 of the 123 ports that it places on that edge (the
AXI4-Lite ports, ``cfg_phase``, the reset pins and scan ports 4 and 5),
because the AXI4-Lite slave's new register changed the netlist that it
places them from (run record "Release 1.3: every ready low in its logic's
reset", section Outline, pins and grid). The documents also give the edge
on which a counter read that waits for a write samples its counter
(Interface, section Requests that meet).

Every figure below comes from one clean checkout in an empty build folder
unless it says otherwise. That checkout was first of b171986, whose ``make
-j2 signoff-tile signoff-strip`` rebuilt both levels and ran both record
runs. Their figures were committed as ``runs/signoff.csv`` in 719c30b,
and the checkout was moved there, where the file equalled the one that the
record runs had written. ``make own-checks``, ``make handoff`` and ``make -j2
release`` then ran in that checkout.

The change
----------

The strip's floorplan placed the clocks and every PHY and TSV port itself,
and left the other 123 ports to the pin placer, bounded to the west edge
above the clocks. The pin placer assigns them from the netlist's
connections, so a change of the netlist near the west edge reorders them. From
82c7591 the floorplan places each of those ports with ``place_pin`` at the
location, layer and size listed in ``flow/hbm_strip/west_pins.tcl``, with
the status that the pin placer gave them. ``flow/hbm_strip/west_pins.py``
generated that list from the strip floorplan DEF of a rebuild of Release
1.2 (64971ca). The stage stops if a west port has no location, if the list
names a port that the netlist lacks, if a location is off its layer's
tracks (b171986) or outside the edge's band, or if a pin lands off its
location.

The checks were seen to fail on bad inputs (the first two with the script
of 82c7591, the third and the unchanged list with that of b171986, the
last after the clean checkout's runs), each in a copy of ``flow/``
with the netlist and tile views of the Release 1.3 build, and the
unchanged list gave a floorplan DEF equal, byte for byte, to that of the
build:

.. code-block:: text

   list without cfg_phase:         Error: 1_floorplan.tcl, 215 west port cfg_phase has no location in west_pins.tcl
   list with bogus_port added:     Error: 1_floorplan.tcl, 236 west_pins.tcl places bogus_port, which is not a west port of the netlist
   first location at 6.600 um:     Error: 1_floorplan.tcl, 249 west port s_axil_rdata[10] at y 6.600 um is off the M4 tracks
   first location at 4.716 um:     Error: 1_floorplan.tcl, 249 west port s_axil_rdata[10] at y 4.716 um is outside 6.54 to 155.79000000000002 um
   list as generated:              west ports placed at their fixed locations: 123
                                   pins: south 5016, north 5584, west 125, east 0

The check that a pin lands on its location was not seen to fail: the
placer put every pin where it was asked in every run.

The tile's stages take no input from the strip, and the clean checkout
rebuilt the tile byte for byte as in Release 1.3 (final DEF and netlist
with the same SHA-256 as the 1.3 build).

Outline, pins and grid
----------------------

``tests/compare_layouts.py --blocks`` compared the strip's final DEF of
this build with that of the rebuild of Release 1.2 (64971ca). Every item
compares equal:

.. code-block:: text

   outline      PASS  5 compared
   pins         PASS  10727 compared
   pin order    PASS  10725 compared
       north 5584, south 5016, east 0, west 125
   blocks       PASS  8 compared
   block gaps   PASS  7 compared
       edge to edge: 9.99 um
   grid wires   PASS  60842 compared
       stripes M5 525, M6 408, M7 274, M8 39, M9 147
   grid vias    PASS  13 compared

Before and after
----------------

Release 1.3 is its record runs at 7c3bfaa (run record "Release 1.3: every
ready low in its logic's reset"), Release 1.4 the record runs at b171986.
The tile is the same layout in both, so only the strip is compared.

.. list-table::
   :header-rows: 1

   * - figure
     - strip 1.3
     - strip 1.4
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - placed cells (SLVT share)
     - 26,452 (1.98%)
     - 26,248 (1.91%)
   * - hold buffers, port buffers, clock cells
     - 123, 10,723, 300
     - 153, 10,723, 276
   * - port buffers sized into hold cells
     - none
     - 2 (``s_axil_wdata[4]`` and ``[7]``)
   * - cell area (um2)
     - 3,046.5
     - 3,030.5
   * - power at the workload (mW), of which the strip's own cells
     - 166.73, 10.17
     - 166.75, 10.19
   * - setup / hold, func, SS / TT / FF (ps)
     - +137.5 / +25.0, +248.4 / +14.4, +293.6 / +3.2
     - +101.5 / +27.0, +239.6 / +16.8, +281.8 / +6.6
   * - setup / hold, shift, SS / TT / FF (ps)
     - +475.2 / +25.0, +599.2 / +14.4, +671.4 / +3.2
     - +326.2 / +27.0, +522.9 / +16.8, +626.5 / +6.6
   * - static IR drop, VDD / VSS
     - 1.61% / 1.45%
     - 1.62% / 1.45%
   * - wire length (um)
     - 263,840
     - 261,743
   * - clock skew and insertion in sign-off (ps)
     - 28.7, 442.4
     - 23.0, 446.7

The worst setup path at SS is now the carry of slice 6's read slip
counter (``u_rd_slip.count[0]`` to ``count[10]``, +101.5 ps), and the
worst shift setup is the input ``rst_core_n`` to ``u_tile7`` (+326.2 ps).
Both meet the target (0 ps or more), and no path was repaired by hand.

Record runs
-----------

``make -j2 signoff-tile signoff-strip SIGNOFF_JOBS=12`` took 44.5 minutes
from the empty build folder (15:10 to 15:55).

.. code-block:: text

   SIGNOFF PASS hbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6313.8 wire_length_um=2.2981e+05 power_mw=19.571 period_ns=0.94118
            setup_slack_ns=0.059412 hold_slack_ns=0.00325
   SIGNOFF PASS hbm_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=3030.5 wire_length_um=2.6174e+05 power_mw=166.75 period_ns=0.94118
            setup_slack_ns=0.10151 hold_slack_ns=0.006612
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s

Coverage and mutants equal those of Release 1.3: lines 100% at both
levels, branches 98.2% at the tile and 99.2% at the strip, 30 of 30
mutants and 20 of 20 control mutants caught at each level.

Own checks
----------

``make own-checks`` ran in the checkout of 719c30b, beside the release
runs, and took 39.5 minutes. The tile's clock report gave 11.4 ps of skew
and 183.1 ps of insertion for ``clk_core`` and 15.5 ps and 201.3 ps for
``clk_phy`` (limits 80 and 350 ps). The strip's gave 39.0 ps and 432.5 ps
for ``clk_core`` and 33.7 ps and 441.0 ps for ``clk_phy`` at SS (limits 100
and 595 ps). FIFO jitter passed with its 3 known misses, four-state passed,
and the depth sweep passed at depths 3 to 6 with read latency 6 and 200
cycles per 100 bursts. The tile's scan shift (3,697 cycles, 229 s) and the
strip's (load and 256 cycles, 89 s) passed with every write lane low in
every shift cycle. The lane simulation passed (31,998 ``clk_core`` cycles
at SS and FF, 18,984 with every lane held). The SLVT share is 8.00% at the
tile and 1.91% at the strip. The tile has 1,408 hold buffers against its
bar of 3,843. The drop at each tile instance at 1.25 times the workload's
power passed, worst 1.90% on VDD (``u_tile6``) and 1.88% on VSS
(``u_tile7``). Flat timing passed at SS (setup +59.4 ps, hold +27.0 ps) and
FF (setup +277.9 ps, hold +3.2 ps). The strip's placed cells failed their
bar, as listed:

.. code-block:: text

   flat slow: setup 59.4 ps, hold 27.0 ps
   flat fast: setup 277.9 ps, hold 3.2 ps
   LAYOUT COUNTS FAIL: 26248 placed cells against at most 20000

Release runs
------------

``make -j2 release`` ran with six jobs a level, beside the own checks, and
took 47 minutes (15:55 to 16:42).

.. code-block:: text

   SIGNOFF PASS hbm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hbm_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` wrote 24 files, 619.4 MB, with the manifest naming commit
719c30b, clean, and both record runs as PASS with no source changed since.
The strip's abstract and Liberty views lie within 1.75 ps of the routed
strip at every compared point (2 ps allowed).

.. code-block:: text

   manifest: 24 files, 619.4 MB, commit 719c30bcf139, clean
     hbm_tile: PASS in build/signoff/hbm_tile, sources changed since: none
     hbm_strip: PASS in build/signoff/hbm_strip, sources changed since: none

Full serial shift of the strip
------------------------------

Run by hand in the same checkout after the own checks, with ``--jobs 4``
and ``--low-in-shift`` on every write lane, without ``--load``, beside the
release runs, the hand-off and the test command:

.. code-block:: text

   pass chain 0 (clk_core, through 8 x hbm_tile): 27529 flops, pattern out after 27529 cycles
   pass chain 5 (clk_cfg): 2280 flops, pattern out after 2280 cycles
   pass low in shift: 2432 ports (tsv_ch?_pc0_wr_lane[*], tsv_ch?_pc1_wr_lane[*]) low from time 0 through all 27785 edges
   6 chains, 27785 shift cycles, 4627 s
   SCAN SHIFT PASS

Test command
------------

``.ci/run`` passed all 15 checks in 714 s in a fresh clone of 831e741 (this
record's first commit) with an empty ``HOME``. The serial shift above ran
beside it for its first 9 minutes.

What failed on the way
----------------------

Before the clean checkout, the new floorplan was tried in the build of
Release 1.3 (the scripts of 82c7591 on the netlists of cb48834): the
strip's stages from the floorplan on were rerun, giving the final DEF and
netlist that the clean checkout later gave byte for byte, and the strip's
configuration was run on it without ``--record``. It passed every check
but ``record``, which compared the figures with Release 1.3's record:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.10151, recorded as 0.13751 (within 0.0188)
   SIGNOFF FAIL hbm_strip (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The setup figure moves with any new strip layout, and the record runs of
the clean checkout wrote the new figures.

What was not checked
--------------------

* The strip's bar of 20,000 placed cells, which a buffer at every port
  rules out (Specification, section Release 1.2). Its own check fails as a
  listed miss.
* A layout in which the tile's recovery of spare slack runs with the hold
  cells barred. The tile is unchanged from Release 1.3, with 18 cells
  other than hold buffers sized into hold cells.
* The cause of the strip's 36 ps less setup slack at SS than in Release
  1.3. The worst path is the carry of slice 6's 16-bit read slip counter
  (785 ps from clock pin to ``D`` through 14 RVT gates); it was read, not
  compared with the same path in the layout of 1.3, and meets the target
  with +101.5 ps.
