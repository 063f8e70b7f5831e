First pass of the tile back end
===============================

The placed tile (24,577 synthesized cells, 12,402 scan flops) was taken through the clock tree,
routing, fill and GDS with ``make tile-gds`` and judged by one whole sign-off run. The run
failed on three items. One of them came from the back end and was mended in a second layout,
which was judged again on placement, slack, clocks and the electrical rules only.

Clock tree and routing
----------------------

Both clocks were built from their southwest pins with SLVT buffers (BUFx4, BUFx8 and BUFx12f,
a BUFx16f root) and a skew bound of 40 ps, on clock wire estimates of M5. For the second
layout the tree builder made 455 buffers for ``clk_core`` (latency 166.6 to 176.8 ps, skew
10.2 ps, largest register slew 37.5 ps) and 379 for ``clk_phy`` (185.9 to 195.9 ps, skew
10.0 ps, 35.8 ps). The router's own lines are kept in the tools folder's log excerpts.

Global routing on M2 to M6 first overflowed by 1,067 tracks on 684 gcell edges, and after its
extra rounds by 18 tracks on 17 edges with no edge short of tracks; the tightest area, near
(55, 91) um, was at 99%. Detailed routing ended without a violation in its fifth round, and
the finishing stage found no router rule violation and no wiring fault.

The clock report (``make tile-clock-report``) measures the insertion from each clock pin at
the slow corner with derates, on extracted wires of the second layout:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - latest insertion (ps)
     - mean insertion (ps)
     - skew of late arrivals (ps)
   * - ``clk_core``
     - 6,882
     - 182.1
     - 175.1
     - 14.4
   * - ``clk_phy``
     - 5,520
     - 197.7
     - 192.8
     - 13.0

The ``clk_core`` insertion is 88 ps under the tile's share of 270 ps in the architecture's
Budgets section, and the skew is well inside the 80 ps allowed within a tile.

Port buffers and hold
---------------------

The whole run failed the electrical check on ten ports (``cfg_map[13]``, ``cfg_map[22]``,
``phy_col_valid``, ``phy_pc0_wr_valid``, ``phy_pc1_wr_valid`` and five more) that met a
register or a gate with no buffer between. The placed database has no port buffers, and
the repairs had put hold buffers on most inputs by chance, but not on these. The clock tree
stage now buffers every signal port first, and the finishing stage stops on any port that
meets logic directly.

Sign-off read hold at the fast corner 4.1 ps above its limit on the first layout, against
the 4 to 6 ps that flat timing at the top takes from hold inside a block. The hold margin of
the repairs was raised from 8 to 15 ps, which cost about 4,000 more hold buffers, mostly on
the scan chains, and brought the sign-off figure to 6.4 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold FF (ps)
     - hold TT (ps)
     - hold SS (ps)
     - cell area (um2)
     - utilization
     - ports without buffer
   * - first, hold margin 8 ps
     - +123.3
     - +195.9
     - +233.1
     - +4.1
     - +13.6
     - +14.7
     - 6,364
     - 60.1%
     - 10
   * - second, port buffers, hold margin 15 ps
     - +115.9
     - +192.6
     - +231.1
     - +6.4
     - +16.8
     - +25.5
     - 6,784
     - 64.0%
     - 0

Every slack above is the functional mode's from sign-off, and no path failed, so the total
negative slack is zero at every corner.

Run times
---------

Each layout stage ran with four threads. The clock tree stage took 57 s (1.2 GB), routing 28 s
(1.4 GB), fill and final checks 13 s (1.1 GB), the GDS merge 29 s and each timing view about
15 s. The whole sign-off run took 54 minutes with four jobs, and the machine's memory in use
stayed under 20 GB while it ran beside other work.

Open items
----------

- The whole run also failed gate-level simulation of the synthesized netlist in the counter
  test (``BENCH FAIL 8 mismatches``, an even count of events between a clear and a read in
  channels 0 and 7, where the check wanted an odd one), from every start. The simulation of
  that netlist had been compiled from an earlier copy of the testbench, whose counter check
  was wrong, while the testbench was still being edited; the final netlist's simulation,
  compiled a few minutes later, passed. The synthesized netlist was byte-identical in a
  rerun of ``--only gatesim`` on the committed testbench, which passed 22 of 22. Whole runs
  are therefore made from a clean checkout of one commit.
- The record check has no row for the tile in ``runs/signoff.csv`` until a whole run on the
  final layout is made with ``--record``.
- The second layout was not judged by a whole run. Routing, DRC, LVS, equivalence, crossings,
  power and IR passed on the first layout only.
