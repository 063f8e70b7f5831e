Clock structure and boundary hold
=================================

The strip of the signed-off build of 29a8002 carried 3,607 hold buffers,
one wiring loop on ``clknet_leaf_10_clk_core``, and clock trees made by
the tree builder instead of the planned trunks with one tap a tile. These
trials took the strip and the tile through layout again, each change on
its own, in a build folder of their own. The scripts are those committed
in e8bfd2b and 4268c97. Figures come from the layout flow and from
``tests/clock_structure.tcl`` on the router's own extraction of each
routed strip, not from sign-off. The whole sign-off of the result is
recorded separately.

Hold buffers
------------

Most of the strip's hold buffers were not on paths that missed hold. With
``-verbose``, hold repair on global routes found 95 ends under the 8 ps
margin (84 of them AXI4-Lite inputs and scan paths) and inserted 2,022
buffers. The repair on extracted wires found 49 ends and inserted 1,727.
In both, the count jumped by about 650 in rounds whose worst slack already
met the margin. The router pads ends that meet the margin, as a reserve for
crosstalk that no limit of the strip asks for. In the signed-off strip a
chain of two such buffers sat on ``tsv_ch1_pc0_wr_lane[5]``, whose hold
slack was 65 ps with them and 38 ps without.

The tile's least delay takes the strip's real misses at the boundary. On
global routes with a least delay of 0 ps, 150 of the tile's TSV read lane
pins missed the margin by up to 3.3 ps. With -15 ps (Specification,
section Least delays) none did.

.. list-table::
   :header-rows: 1

   * - build
     - tile hold buffers
     - strip hold buffers
     - in the south band
     - strip ends under the margin on global routes
   * - signed-off build of 29a8002
     - 6,995
     - 3,607
     - 1,070
     - 174 (150 tile pins)
   * - tile least delay -15 ps
     - 7,687
     - 3,889
     -
     - 95 (no tile pin)
   * - and no padding at the strip
     - 7,687
     - 232
     -
     - 95
   * - and the ``clk_cfg`` gates kept at their size
     - 7,687
     - 194
     - 48
     - 95

The tile with the least delay routed with setup +34.4 ps and hold +3.2 ps
in the flow, against +37.3 and +4.2 ps before. Padding stays on at the
tile. A trial without it there ended at -0.5 ps of hold after routing,
because the tile has no repair on extracted wires.

The south band is no emptier for it. In the final trial the fullest 20 um
of the band (560 to 580 um) has 63.5% of its area in cells, against
61.4%. On global routes after repair, 1 gcell edge is over capacity (12 of
10 tracks at (383, 14) um), against 6 before, the worst of which was 18 of
16 tracks at (565, 14) um.

The loop
--------

In the signed-off strip and in two trials, the loop lay on M1 between a
leaf clock buffer and a ``clk_cfg`` gate of one net, one row apart. Repair
had sized those gates up to ``ICGx8DC``, whose clock pin is 15 pieces of M1
joined on M2 inside the cell. A route that meets two pieces closes a loop
through the pin. Moving the buffers out of the neighbouring rows left the
loop in place. With the gates held at their size (``ICGx1``), the strip
routed with no loop, and the finishing stage now fails on any.

The clock structures
--------------------

The trunks of ``flow/hbm_strip/clock_trunk.tcl`` run from the southwest
pins to the middle of the band and split in halves three times, with SLVT
``BUFx16f`` cells and a ``BUFx12f`` tap at each tile's clock pin. The tree
builder then makes the trees below each tap. Fed from its tap, a
``clk_cfg`` gate came about 130 ps late, because each tap's tree balances
the gate's clock pin like a register and the gate's own tree comes on top.
Each gate is therefore fed from its tap through three to five delay cells,
picked by timing. Before that, ``clk_cfg`` was 190 ps off the tile
registers.

Both structures on the same tile and strip layout, late arrivals:

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder, signed-off build
     - tree builder, final trial
     - trunks
   * - ``clk_core`` at the nearest and farthest tile pin, SS (ps)
     - 235.5, 236.2
     - 249.6, 250.5
     - 303.4, 301.8
   * - the same, FF (ps)
     - 166.2, 174.7
     - 171.8, 177.7
     - 223.4, 221.3
   * - ``clk_phy`` at the nearest and farthest tile pin, SS (ps)
     - 258.2, 254.7
     - 257.1, 259.8
     - 287.7, 284.4
   * - insertion to the tile registers, SS, ``clk_core`` and ``clk_phy`` (ps)
     - 411.6, 443.8
     - 420.1, 445.7
     - 469.8, 482.9
   * - skew across the hierarchy, SS (ps)
     - 35.5, 36.5
     - 41.9, 45.9
     - 51.7, 72.4
   * - skew across the hierarchy, FF (ps)
     - 19.5, 7.5
     - 19.8, 19.8
     - 28.0, 38.3
   * - common path credit of the worst ``cfg_`` hold paths, FF (ps)
     - 10.1 to 17.9
     - 9.4 to 17.6
     - 24.4 to 25.9
   * - hold buffers
     - 3,607
     - 194
     - 477
   * - clock wire, all three clocks (um)
     - 9,454
     - 9,797
     - 8,834
   * - clock power, TT, clock group (mW)
     - 2.75
     - 2.82
     - 3.60

With the trunks, the taps are matched to 5 ps and a top register shares
its clock path with its tile's registers down to the tap, so flat hold on
the ``cfg_`` paths sees 8 to 15 ps less on-chip variation at the fast
corner. The trunks reach the tiles about 50 ps later, mostly in the long
first branches (47 to 60 ps a stage at SS), and the top's registers,
balanced to the tile registers by the tree below each tap, end up 30 ps
after them, which with the delay-cell steps of about 20 ps makes the
skew. The tree builder's trees keep the better figures on insertion, skew,
hold buffers and clock power, and are kept.

Not checked here: flat timing of the trunks, sign-off of either trial, and
the clock power inside the tiles (the tile's timing view carries no power).
