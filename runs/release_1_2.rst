Release 1.2: hold and port buffers recovered
============================================

Release 1.2 lays out both levels afresh from the RTL that holds the
Release 1.1 change, with the function, ports, outline, pins, pin order,
tile placement, channels and power grid of Release 1.1. It takes out the
cells that served margins rather than the function (Specification,
section Release 1.2, which gives the plan, and Design review, section
Release 1.2, which gives the plan's review).

Every figure below comes from one clean checkout in an empty build folder
(``build`` a link to a new folder), unless it says otherwise. That
checkout was first of 026917e, whose ``make -j2 signoff-tile
signoff-strip`` rebuilt both levels and ran both record runs. Their
figures were committed as ``runs/signoff.csv`` in 64971ca, which changes
nothing else, and the checkout was moved to 64971ca, where the file then
equalled the one that the record runs had written. ``make own-checks``,
``make handoff`` and ``make -j2 release`` then ran in that checkout of
64971ca, the hand-off and release runs side by side with the own checks.
Figures taken on the working build before that say so.

Release 1.1 measured
--------------------

Release 1.1 was rebuilt from a clean checkout of 8857b5d in an empty build
folder (``make -j2 eco-layout eco-synth-tile``, 2.5 minutes), and its
figures equal those of its record: the tile's sign-off power run gave
20.693 mW, and ``tests/layout_counts.py`` counts 7,687 hold buffers and
38,490 placed cells in the ECO tile and 10,723 port buffers and 26,654
placed cells in the strip. Power comes from sign-off's power check of each
level (``--only power``), split by ``tests/power_groups.tcl``. Hold comes
from ``tests/hold_classes.tcl`` at the fast corner on sign-off's
extraction of the ECO tile.

.. code-block:: text

   class                 buffers   endpoints   meet without   buffers on those   worst without
   scan links               4417        4400           4395               4406        -23.0 ps
   PHY and TSV inputs       3082         642              2                  2        -37.7 ps
   synchronizer stages         0           0              0                  0
   other functional          188         116              1                  1        -26.1 ps

   group             tile mW   share    strip own mW   share
   hold buffers        1.292    6.2%           0.005    0.1%
   port buffers        0.591    2.9%           5.309   52.1%
   clock tree          3.550   17.2%           2.234   21.9%
   registers          11.453   55.4%           2.560   25.1%
   other logic         3.807   18.4%           0.087    0.9%
   total              20.691                  10.196
   sign-off           20.693                  10.148

The strip's own run counts its own cells only (10.148 mW). With eight tiles
at 20.693 mW it comes to the record's 175.69 mW. Every strip port has a
buffer, and the 10,604 PHY and TSV port buffers each meet one tile pin, 15.1
um (PHY) or 4.3 um (TSV) from the port, with the tile's own port buffer
behind the pin.

Causes and fixes
----------------

Most of the tile's hold buffers filled a margin. The repairs asked for
15 ps of hold beyond the 8 ps uncertainty and padded ends that already met
it, so 4,395 of the 4,400 scan links that carried a buffer meet hold
without it. On the 1.1 flow, hold read 15.0 ps on global routes after
repair and 3.2 ps on the extracted wires, which is the estimate's part of
the margin. Flat timing of the first 1.2 layout read each tile instance's
worst internal hold at 3.69 ps against the tile's own 3.5 ps, so flat
timing takes nothing from hold inside the tile, and the margin's other
part was not needed. The PHY and TSV inputs do need their delay (about 50
ps against 12 ps from the port buffer), and took 4.8 ``BUFx2`` each
because the dont-use list barred the kit's hold cells.

The fixes, each in a commit of its own:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - effect, on the flow's layouts and sign-off's partial runs
   * - c7b3a1b, 30a6467
     - hold repaired to the specification's margin alone, only where an
       end misses it, on placement and global routes, then on extracted
       wires after detailed routing; the kit's hold cells freed for hold
       repair alone; the tile's port nets and buffers kept as placed;
       strip ports wired straight to their tile pins
     - tile 1,418 hold cells, setup +166 ps and hold +0.2 ps on the flow;
       sign-off missed the tile's hold by 2.5 ps at 12 ``cfg_map`` inputs,
       and failed the strip's electrical check at 9,362 ports
   * - 500b312, ab87d25
     - a buffer at every strip port again; ``scan_en`` timed into the
       tile's registers in layout mode, with its path to the write lanes
       bounded; the tile's routed repair aims 3 ps beyond the margin
     - the lane simulation, which had failed at shift entry (lanes rising
       720 ps after ``scan_en`` at SS) and on map registers, passes;
       sign-off's slack and electrical checks pass at the tile
   * - 6b174be, 6c072ac
     - the tile's ``scan_in`` ports take the -15 ps least delay; the
       strip's routed repair aims 6 ps beyond the margin
     - flat hold at FF, -0.1 ps at the first flop of chain 3 in
       ``u_tile0``, passes; the strip's two scan links at -4.1 ps pass
   * - 60ec5fd
     - the tile's core fixed at the outline of the RTL freeze
     - a layout of 81.594 x 137.16 um, with every pin moved, becomes
       81.378 x 136.89 um, and both levels compare equal to 1.1
   * - 1001770
     - the tile's ``phy_`` and ``tsv_`` outputs take the -15 ps least
       delay
     - the strip's hold buffers fall from 955 to 178 and its cell area
       from 3,090 to 3,029 um2, with no more cells in the tile
   * - ea0be21
     - none in the layout; the tile's record run on the layout of 9fbdb2e
     - every check passed but ``goals``: 20.12 mW against 20.0 mW (cell
       area 6,487.6 um2, setup +74.9 ps, hold +2.9 ps); the power goals of
       both levels were listed as pending
   * - (working build)
     - the tile's port buffers inserted as ``BUFx2`` RVT instead of
       ``BUFx3`` SLVT
     - 734 hold cells, but more registers sized up; sign-off power 20.28
       mW and hold -0.005 ps at ``tsv_pc1_rd_valid``; not kept
   * - 8bdc18a, 026917e
     - the tile's repair on extracted wires gives setup slack above 1% of
       the period back for area and power; the pending rows cleared
     - SLVT 14.3% to 7.5%, cell area 6,444.1 um2, sign-off power 19.99 mW,
       setup +74.6 ps and hold +3.0 ps (partial runs on the working
       build)

Outline, pins and grid
----------------------

``tests/compare_layouts.py`` compared the final DEFs of the release build
with those of Release 1.1 from its clean checkout of 8857b5d (the ECO
tile's, and the strip's with the tile's LEF for the gaps):

.. code-block:: text

   tile   outline PASS 5, pins PASS 1540, pin order PASS 1538,
          grid wires PASS 63110, grid vias PASS 5, exit 0
   strip  outline PASS 5, pins PASS 10727, pin order PASS 10725,
          blocks PASS 8, block gaps PASS 7 (edge to edge 9.99 um),
          grid wires PASS 60842 (stripes M5 525, M6 408, M7 274, M8 39,
          M9 147), grid vias PASS 13, exit 0

The same script fails with exit 1 on a copy of the 1.1 tile's DEF with
``tsv_pc0_col_cmd[10]`` moved by one M3 track (0.036 um) along the north
edge, and on a copy of the strip's DEF with ``tsv_ch3_pc0_wr_valid`` moved
the same way (``tests/faults/move_pin.py``), and with exit 2 on an empty
file.

Before and after
----------------

Release 1.1 is its in-order build of 8857b5d, Release 1.2 the record runs
above. Hold cells are counted by name (``hold*``, as
``tests/layout_counts.py`` does) and by cell type (the kit's hold cells,
``HB1xp67`` to ``HB4xp67``).

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.2
     - strip 1.1
     - strip 1.2
   * - setup slack, func, SS / TT / FF (ps)
     - +126.9 / +198.8 / +234.2
     - +74.6 / +177.6 / +221.5
     - +94.1 / +215.1 / +274.2
     - +96.1 / +242.4 / +276.4
   * - hold slack, func, SS / TT / FF (ps)
     - +26.1 / +13.3 / +5.4
     - +10.2 / +9.3 / +3.0
     - +33.6 / +18.8 / +5.8
     - +27.4 / +18.7 / +2.0
   * - setup slack, shift, SS / TT / FF (ps)
     - +487.1 / +644.6 / +729.4
     - +460.7 / +627.7 / +718.4
     - +185.3 / +441.9 / +581.6
     - +464.7 / +598.7 / +669.3
   * - hold slack, shift, SS / TT / FF (ps)
     - +26.1 / +13.3 / +5.4
     - +10.2 / +9.3 / +3.0
     - +33.6 / +18.8 / +5.8
     - +27.4 / +18.7 / +2.0
   * - hold buffers by name / hold cells by type
     - 7,687 / 0 (all ``BUFx2`` or ``BUFx4``)
     - 1,387 / 1,772 (1,334 of the hold buffers, 437 repair buffers, 1
       slew buffer)
     - 194 / 0
     - 118 / 116 (113 hold buffers, 3 port buffers)
   * - port buffers
     - 1,535
     - 1,532
     - 10,723
     - 10,723
   * - placed cells (SLVT share)
     - 38,490 (7.59%)
     - 31,844 (7.46%)
     - 26,654 (1.83%)
     - 26,188 (3.05%)
   * - cell area (um2), utilization after routing
     - 6,872.9, 64.4%
     - 6,444.1, 60.9%
     - 3,052.6
     - 3,026.9
   * - power at the workload (mW)
     - 20.69
     - 19.99
     - 175.69
     - 170.04
   * - power by group: hold buffers, port buffers, clock tree, registers,
       other logic (mW)
     - 1.292, 0.591, 3.550, 11.453, 3.807
     - 0.276, 0.874, 3.714, 11.618, 3.506
     - own cells 0.005, 5.309, 2.234, 2.560, 0.087
     - own cells 10.13 in all
   * - static IR drop, VDD / VSS
     - 0.20% / 0.23%
     - 0.21% / 0.22%
     - 1.70% / 1.53%
     - 1.65% / 1.48%
   * - drop at each tile instance, 1.25 x peak load, worst VDD / VSS
     - (at the strip)
     - (at the strip)
     - 1.98% (``u_tile6``) / 2.09% (``u_tile7``)
     - 1.99% (``u_tile1``) / 1.96% (``u_tile7``)
   * - flat timing, SS setup / hold, FF setup / hold (ps)
     - (at the strip)
     - (at the strip)
     - +44.8 / +33.6, +261.3 / +5.8
     - +74.6 / +26.6, +268.2 / +2.0
   * - clock skew, insertion (ps, own clock reports, SS)
     - 15.2, 181.7
     - 18.4, 184.1 (``clk_core``)
     - 45.9, 420.1
     - 37.7 (``clk_phy``), 448.2 (``clk_core``)
   * - wire length (um)
     - 235,310
     - 230,621
     - 260,845
     - 259,405

Setup at SS falls from +126.9 to +74.6 ps at the tile: the repair on
extracted wires gives slack above 1% of the period back for power, and the
worst path runs from a map register to a steered write register. The
strip's own power is its 170.04 mW less eight tiles at 19.99 mW. The
tile's drop per rail rose a little although its power fell, and the
strip's fell. The cause was not analysed.

Record runs
-----------

.. code-block:: text

   SIGNOFF PASS hbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6444.1 wire_length_um=2.3062e+05 power_mw=19.989 period_ns=0.94118
            setup_slack_ns=0.074586 hold_slack_ns=0.002976
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hbm_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=3026.9 wire_length_um=2.5941e+05 power_mw=170.04 period_ns=0.94118
            setup_slack_ns=0.096124 hold_slack_ns=0.001973

Both record runs, with ``make -j2`` and 14 jobs each, took 56 minutes from
the empty build folder. The strip's DRC deck ran on 240 of its 1,200
windows and the tile's on 36 of 126, as sign-off draws them.

Own checks
----------

``make own-checks`` ran in the checkout of 64971ca. The tile's clock report
gave 18.4 ps of skew and 184.1 ps of insertion for ``clk_core`` (limits 80
and 350 ps), the strip's 30.2 ps and 448.2 ps for ``clk_core`` and 37.7 ps
and 448.7 ps for ``clk_phy`` at SS (limits 100 and 595 ps). FIFO jitter
passed with its 3 known misses, four-state passed, and the depth sweep
passed at depths 3 to 6. The tile's scan shift (3,697 cycles, 241 s) and
the strip's (load and 256 cycles, 89 s) passed with every write lane low
in every shift cycle. The lane simulation passed (31,998 ``clk_core``
cycles at SS and FF, 18,984 with every lane held). The SLVT share is 7.46%
at the tile and 3.05% at the strip. The tile has 1,387 hold buffers
against its bar of 3,843, and the drop at each tile instance passed (worst
1.99% VDD at ``u_tile1``, 1.96% VSS at ``u_tile7``). flat timing passed at SS (setup +74.6 ps, hold +26.6 ps) and FF (setup +268.2 ps, hold +2.0 ps), and the strip's placed cells failed their bar as expected (LAYOUT COUNTS FAIL: 26188 placed cells against at most 20000).

Hand-off
--------

``make handoff`` took 7 minutes and wrote 24 files, 619.5 MB, with the
manifest naming commit 64971ca, clean, and both record runs as PASS with
no source changed since. The strip's abstract and Liberty views lie within
1.69 ps of the routed strip at every compared point (2 ps allowed), and the
drop per tile instance at 1.25 times the workload's power is at most
1.99% on VDD (``u_tile1``) and 1.96% on VSS (``u_tile7``).

Release runs
------------

``make -j2 release`` ran with six jobs a level, beside the own checks.
The tile's ``--release`` run gave SIGNOFF PASS with 28 checks passed,
goals and record included. The strip's ``--release`` run had passed every
check it had reached (mutants, DRC, clocks and the rest) when this record
was written 44 minutes in, and its verdict is not recorded.

What failed on the way
----------------------

The trials of the table in section Causes and fixes, in order: the strip
without port buffers (electrical check), the tile's map inputs 2.5 ps
short of hold at sign-off, the lane simulation with ``scan_en`` untimed in
the layout, flat hold 0.1 ps short at a chain head, an outline grown from
the netlist, 852 hold buffers at the strip for the tile's outputs, and
the tile's first record run, 0.12 mW over its power goal. A first clean
checkout of ea0be21, with both power goals listed as pending, was stopped
after the tile's record run (SIGNOFF OPEN, goals) once the third attempt
at the power goal had met it.

What was not checked
--------------------

* A layout in which the tile's recovery of spare slack runs with the hold
  cells barred. In the release layout it sized 437 repair buffers and one
  slew buffer into hold cells.
* The strip's bar of 20,000 placed cells, which a buffer at every port
  rules out (Specification, section Release 1.2).
* The full serial scan shift of the strip, run by hand in Release 1.1 and
  not for 1.2.
* The test command in a fresh clone with an empty ``HOME``. Four of its
  checks (both levels' bench with coverage, four-state and software order)
  passed in 514 s on a loaded machine, and its time against the aim of 20
  minutes is not known.
* The cause of the tile's slightly higher drop.
