Strip to GDS, first pass
========================

The strip was taken from its synthesized netlist to a routed, filled and
streamed layout against the tile's routed views (``build/hbm_tile/views_routed``),
and then through one whole sign-off run. The four scan return flops stay plain
flops and join neither chain 4 nor chain 5, which hold the other 3,135 flops
(856 on ``clk_core``, 2,279 on ``clk_cfg``).

Clock tree
----------

The tree builder takes each tile's clock pin as a sink with the insertion
delay of the tile's timing view, so it balances the top's ``clk_core`` and
``clk_cfg`` registers to the tile registers rather than to the tile pins, as
the specification's Clocking section asks. Its buffers are SLVT, and its upper
levels (105 nets, 6.0 mm of wire, 81% of it on M6) are routed at double width
and spacing. The trunks are the tree builder's own, not a hand-placed trunk
with one tap per tile, and the ``clk_cfg`` gates were placed with their slices
in the south band, 2 to 52 um from their tile's clock pin, not at the taps.

The figures below come from ``make strip-clock-report`` on the final database
with extracted wires and derates. Each tile's insertion is interpolated from
its view's ``max_clock_tree_path`` table at the slew at its pin. The check was
seen to fail on the placed database, which has no tree (7,848 ps of insertion).

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - tile pins (ps)
     - inside the tile (ps)
     - insertion to tile registers (ps)
     - top registers, late (ps)
     - skew across the hierarchy (ps)
   * - slow
     - ``clk_core``, ``clk_cfg``
     - 236 to 249
     - 170 to 171
     - 420
     - 407 to 439
     - 32.6
   * - slow
     - ``clk_phy``
     - 253 to 262
     - 186 to 188
     - 448
     - 472 to 474
     - 34.0
   * - fast
     - ``clk_core``, ``clk_cfg``
     - 160 to 179
     - 112 to 113
     - 291
     - 267 to 293
     - 26.5
   * - fast
     - ``clk_phy``
     - 180 to 186
     - 125 to 126
     - 310
     - 317 to 318
     - 12.4

Insertion is 175 ps inside the 595 ps budget at the slow corner. The tile
takes about 170 ps of its 270 ps share, and the strip's part, 236 to 249 ps,
is within the trunk's 295 ps.

Hold at the tile ports
----------------------

Repair added 8,379 hold buffers. Of these, 5,757 lie between a tile output and
an output port, 2,247 between an input port and a tile, and 373 elsewhere.
Every such path passes only its port buffer in the top. Its port delay counts
from the mean register arrival with a least delay of 0, and the tile's
registers are balanced to that same arrival. The tile's own clock path is then
a Liberty arc, which shares no clock cells with the reference register, so the
early and late derates (5% of about 280 ps at the fast corner each) and the
8 ps uncertainty leave the hold check short by up to about 30 ps. Most of these
paths need one or two buffers. The top's cell count rose from 25,706 after
placement to 36,127.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - floorplan
     - 7.7
     - 0.08
     - 740.826 x 156.330 um, tile pitch 91.368 um
   * - grid
     - 0.9
     - 0.10
     -
   * - scan swap
     - 0.2
     - 0.07
     - 3,135 scan flops, 4 plain
   * - placement
     - 13.9
     - 0.63
     - 25,706 cells, setup +89 ps with ideal clocks
   * - clock tree and repair
     - 31.4
     - 1.24
     - setup +84.0 ps, hold +8.0 ps
   * - routing and repair
     - 47.8
     - 1.71
     - overflow 0, 0 router violations
   * - fill and checks
     - 11.5
     - 1.12
     - 0 rule violations, 0 wiring faults
   * - GDS
     - 27
     -
     - tile GDS merged, 180 cells

Global routing on M2 to M7 ended with no overflow after six extra rounds (the
first routes overflowed 11,371 tracks) and used 9.5% of the tracks. The
tightest spot, at (563, 14) um in the south band, was 98% full. Detailed
routing ended at 271 mm of wire with no violation. Hold repair on global
routes added 2,888 buffers, and the repair on extracted wires after detailed
routing added 5,291 more (395 ends missed hold there) and routed them clean.

Timing in the layout flow, functional mode, extracted:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - slow
     - +27.6
     - 0
     - +47.3
     - 0
   * - fast
     - +255.5
     - 0
     - +13.8
     - 0

Sign-off
--------

The whole run (``signoff run signoff/hbm_strip.toml -j 4``) took 1 h 48 min
and ended with SIGNOFF FAIL. Layout, timing, power and IR passed. The router's
checker and KLayout's deck found no violation beyond the rules that stock
blocks also break (240 of the die's 1,200 windows were drawn).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, ``func`` (ps)
     - +30.7
     - +195.5
     - +260.1
   * - hold slack, ``func`` (ps)
     - +44.9
     - +26.1
     - +11.5
   * - setup slack, ``shift`` (ps)
     - +280.7
     - +505.2
     - +627.9

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency of the top's own registers
     - 446.5 ps
   * - clock skew of the top's own registers
     - 26.1 ps
   * - clock slew at registers, typical
     - 26.9 ps
   * - power at the workload
     - 175.6 mW, of which the tiles 161.7 mW
   * - IR drop, from the bump sources
     - 1.68% (11.8 mV), limit 1.9%
   * - wire length
     - 271,370 um
   * - placed cells, utilization
     - 36,127, 81.0%

Six checks failed:

* ``structure`` counted two constant response bits (``s_axil_bresp[0]``,
  ``s_axil_rresp[0]``) and the unread byte offsets of both AXI4-Lite
  addresses. Both are by design and are now listed under ``[[allow]]``.
* ``crossings`` found ``rst_core_n`` and ``rst_phy_n`` reaching the tiles'
  reset pins unsynchronized. Each tile synchronizes them itself, and the
  crossing is now listed. Both checks pass in a run of their own with the
  amended configuration.
* ``coverage``: the run ``test=repair,seed=5`` ends on its watchdog at
  37,640 ns when built for coverage, and passes in the bench check.
* ``gatesim``: all 22 runs, on the synthesized and on the final netlist,
  stop at 0 ns from a random start on the tile RTL's assertion
  ``single_select`` in ``u_tile1.u_pc0.u_write_fifo.u_reader``.
* ``levels``: the tile's own whole run says FAIL.
* ``record``: ``runs/signoff.csv`` has no row for the strip.

Not checked
-----------

The tree was not built as a hand-placed trunk with delayed taps, so the
trunk's delay to each tap and its layer were left to the tree builder and the
router. Flat timing across the hierarchy (both netlists with their parasitics)
was not run, so paths inside the tiles are judged only by the tile's own run.

The tile's database, views and GDS were rebuilt twice while this pass ran.
The strip was placed and routed against the earlier views, whose pins match
the later ones, and its GDS holds the earlier tile GDS. The sign-off run read
views written after the layout was made. The strip must be built again from
its floorplan against the tile's final views and GDS before the next whole
run.

Flat timing
-----------

``tests/flat_timing.tcl`` read the strip's final netlist and parasitics with
each of the eight tile instances' final netlist and parasitics (from the
tile's whole run of c67798b), the strip's constraints and the tile's crossing
bounds, with clocks propagated through both levels:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - slow
     - +30.7
     - +39.2
   * - fast
     - +251.3
     - +8.1

Setup equals the strip's own figure, so no path through a tile's edge is
worse than the strip's timing with the tile views showed. Fast hold is
8.1 ps, against 6.4 ps inside the tile alone. The script fails when a
netlist or parasitics file is missing or fewer than eight tile instances
link.
