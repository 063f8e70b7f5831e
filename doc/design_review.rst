Design review
=============

The findings below come from a reading of the requirements and the plan
alone, before design work. Each finding has a failing case, and the plan
was changed as stated. Test names are runs of the top-level testbench
(``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - A slip rule of "within one slot" fires in normal traffic. The reader
       started at the first visible slot always sees one slot of distance,
       and the writer, behind its synchronizer, sees the FIFO nearly full
       (0 to 1 free slots at depth 3), so each slot is flagged while the
       data is healthy.
     - high
     - The reader free-runs after start and ignores the pointers for data.
       It latches the distance seen at start, and a slip is reported only
       when the distance differs from that value in two consecutive reader
       cycles.
     - FIFO depth sweep (``tests/depth_sweep.sh``) at depths 3 to 6 with
       random ``clk_phy`` phase and no slip counted, and ``slip``, in which
       a forced slip is counted
   * - R2
     - Reads steered by the write rule lose a lane with two failures. With
       failures at 10 and 20, data lane 19 is read from the failed TSV 20
       instead of TSV 21. 666 of the 703 two-failure maps lose a read lane.
     - high
     - Positions are taken in sorted order (the tile uses an equal
       comparison form, checked against the sorted rule over all 4,096
       position pairs), and reads use
       ``k(i) = [i >= p_lo] + [i + 1 >= p_hi]``, the inverse of the write
       rule. A position of 38 or more, or a repeat, means no failure. The
       reference model inverts its write map.
     - ``repair``: random two-failure maps in all groups, adjacent
       failures and failures at lanes 0, 1, 36 and 37, with the failed TSVs
       corrupted by the DRAM model
   * - R3
     - With only the trunk taps balanced, the top's registers clock early:
       a band counter at about 390 ps and a channel register at about
       140 ps, against tile registers at about 595 ps. This gives 200 to
       450 ps of skew across the hierarchy and up to 210 ps of hold
       violation on the ``cfg_`` paths at FF.
     - high
     - Each top register, in ``clk_core`` and in ``clk_cfg``, is balanced
       to the tile registers' arrival (the tile's clock pin plus the
       insertion of its timing view). The trees are the tree builder's over
       all sinks. The planned trunks with matched taps were built and
       compared, and the trees were kept for their lower insertion, skew,
       hold buffers and clock power (Specification, section Clocking).
     - sign-off setup at SS and hold at FF, ``tests/flat_timing.tcl``
       across the hierarchy (SS setup +44.8 ps, FF hold +5.8 ps),
       ``tests/clock_skew_strip.tcl`` (41.9 ps for ``clk_core`` and
       45.9 ps for ``clk_phy`` across the hierarchy against 100 ps) and
       ``make strip-clock-structure``, all on the release build
   * - R4
     - A reset of one domain corrupts the FIFO. With ``rst_core_n`` alone,
       the free-running PHY-side reader reads slots that were never written
       and delivers a stale or torn burst. On exit, a reader restarting at
       slot 0 trails the running writer, and read latency reaches 8 to 9.
     - medium
     - Each reset pin is synchronized separately into both clocks at equal
       depth. A FIFO is held in reset while either side is, the reader
       restarts from the synchronized write pointer, and its output valid
       is low while the writer's side is in reset.
     - ``reset_core``, ``reset_phy`` and ``reset_cfg``: each reset alone in
       mid-traffic with no stale burst at any port, and an access in the
       first cycle after the reset ends, with latency still at most 8
   * - R5
     - A ``clk_cfg`` strobe is high for two ``clk_core`` cycles. A counter
       clear then wipes an event counted at the first edge, and a read
       snapshot can see a half-cleared value.
     - medium
     - Every strobe from ``clk_cfg`` into ``clk_core`` logic is qualified
       by the divider phase and acts on one edge. The read snapshot is
       taken on that edge.
     - ``counters``: clear and read in the cycle of an error event, at
       both divider phases, against the model
   * - R6
     - A binary-reflected Gray pointer over 2 x depth states changes three
       bits at the wrap for depths 3, 5 and 6 (111 to 000 at depth 3), so
       a synchronizer can capture a code that never existed once per lap.
     - medium
     - Slot pointers count in a Johnson code of 2 x ``FIFO_DEPTH`` states,
       one bit changing per step.
     - ``tests/depth_sweep.sh`` at depths 3 to 6 with random ``clk_phy``
       phase, with the FIFO's assertions (each pointer a valid Johnson
       code, each synchronized pointer moving one step per change unless a
       slip is reported), because the testbench may not look inside the
       design. The sign-off crossing check holds the synchronizer structure
   * - R7
     - The insertion split has no margin. With RVT clock buffers, the
       tile's tree, the trunk to the farthest tile and the 5% late derate
       together exceed 595 ps, and the first split (tile 250 ps, trunk
       345 ps) left nothing for the derate.
     - medium
     - LVT or SLVT clock buffers at both levels. The split is tile 270 ps,
       trunk 295 ps and 30 ps of derate margin, and tile and trunk are
       measured together.
     - ``tests/clock_report.tcl`` in the tile (181.7 ps from its pin) and
       ``tests/clock_skew_strip.tcl`` in the strip (420.1 ps for
       ``clk_core`` and 445.7 ps for ``clk_phy`` from the top's pins to the
       tile registers), from the routed databases of the release build at
       SS with derates
   * - R8
     - Read latency was stated as at most 6 cycles. With the pointer
       crossing at its full bound of one period it is 7.
     - low
     - Corrected to at most 7 cycles. The requirement of 8 holds with one
       cycle to spare.
     - ``FIGURE read_latency_cycles`` of ``workload`` and all other runs,
       goal at most 8

Second reading
--------------

A second reading of the changed plan found these cases. Each is closed in
the design as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - case
     - failing case
     - severity
     - outcome in the design
     - covered by
   * - 1
     - One cycle of synchronizer jitter moves the distance seen by the
       reader for one cycle, and a rule that compares once raises a slip
       error on healthy data.
     - medium
     - A slip is reported only when the distance differs from the latched
       value in two consecutive reader cycles.
     - ``phase``, ``slip``, the FIFO depth sweep and the FIFO jitter check
       (``tests/fifo_jitter.sh``), which lists one unreported one-slot slip
       at each depth as a known miss (Interface, section FIFO slips)
   * - 2
     - The PHY port cannot refuse a transfer, so commands and write data
       sent while the tile is in reset are lost without notice.
     - high
     - The tile drives ``phy_ready``, high only while both FIFOs of both
       pseudo-channels run and ``MODE.ENABLE`` is set, and low from the
       edge on which the PHY side enters reset. The PHY sends only while it
       is high. The AXI4-Lite slave's readies fall on the edge on which the
       slave enters reset.
     - ``reset_core``, ``reset_phy`` (``phy_ready`` low in the cycle that
       ends with the fifth ``clk_phy`` edge after a pin falls) and
       ``enable``; ``tests/axil_reset.sh`` for the AXI4-Lite readies
   * - 3
     - A configuration reset alone returns the maps to "no failure" while
       traffic runs, and writes go onto failed TSVs.
     - high
     - ``MODE.ENABLE`` is the maps-loaded bit. The configuration reset
       clears it, and while it is low the tile keeps its PHY and TSV ports
       closed.
     - ``reset_cfg`` and ``enable``. What a failed TSV lane carries while
       its channel is closed and while it is open is stated in Interface,
       section Failed TSV lanes, from the RTL. No test checks the lane
       while the channel is closed.
   * - 4
     - After a reset in mid-traffic, the read side can pair half B of one
       burst with half A of the next and deliver a torn burst as valid.
     - high
     - The first-half marker travels from ``tsv_pcN_rd_first`` to
       ``phy_pcN_rd_first``, and the PHY side discards halves until the
       first half marked first.
     - ``reset_core`` and ``reset_phy``
   * - 5
     - A reset pulse shorter than the synchronizer and slot delay lets the
       FIFO reader restart from the old write pointer still held in its
       synchronizer.
     - medium
     - Each synchronized reset is stretched to at least eight cycles in
       both clocks, and the pin must stay low for at least four
       ``clk_core`` cycles.
     - ``reset_core`` and ``reset_phy`` with a pulse of the minimum length.
       After each release ``phy_ready`` must not rise before its earliest
       edge, and no TSV read captured at the first 12 ``clk_core`` edges
       may reach the PHY (Interface, section Resets).

Release 1.1 ECO
---------------

A reading of the Release 1.1 ECO plan and the requirements of that release
found these cases. The plan then closed the lanes with an AND gate at each
port that took ``(enable || tsv_wr_valid) && !scan_en``. The fixes are in
the design as it stands (Specification, section Write lanes of a closed
channel).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - E1
     - A port gate that closes the lanes races the new lane data. A
       ``MODE`` write clears ``ENABLE`` in mid-burst. On the first edge the
       enable register falls and half A leaves with its valid. On the
       second edge the valid falls and the lane registers load half B. At
       the slow corner, a lane's new data reaches its gate 245 to 288 ps
       after the clock edge and the gate's close 325 ps or later, so every
       lane whose bit of half B is 1 pulses high for 40 to 110 ps in a cycle
       in which the lanes must be low. With no valid half on the first
       edge, the lanes show the FIFO's output for 100 to 140 ps there.
     - medium
     - The lane registers load 0 while the enable register is clear, so a
       closed channel's ports come from registers that hold 0 and close on
       the same edge as the valid. The port gate takes only ``!scan_en``,
       which each mode holds. 304 more gates, 655 cells in all.
     - equivalence of the lane registers' next state in the ECO's
       sign-off (``equiv``, ``rtl``), and the testbench's check of every
       write lane at every ``clk_core`` edge of a closed channel
       (Verification, section Release 1.1), and the delay-annotated run
       of the routed tile at SS and FF, in which no lane pulsed at a
       close (Verification, section Lane timing with delays)
   * - E2
     - After ``rst_cfg_n`` the maps mark no lane. If software sets
       ``ENABLE`` before it writes ``MAP0`` to ``MAP5``, every TSV that was
       marked failed before the reset carries its data lane from the
       opening edge on. The Interface named only a map written while the
       channel is open as depending on software order.
     - low
     - The Interface (section Failed TSV lanes) names both cases, and the
       Integration document's reset sequence requires every map to be
       written before ``ENABLE`` is set.
     - the documents, and the ``open_unmapped`` test, which opens a
       channel with its maps at reset value and sees the formerly marked
       lanes carry data from the second edge (Verification, section
       Software order)

The reading found no failing case in the timing and area budgets or in
open-channel operation. It did not cover strip timing with the ECO's
views, gate-level simulation with delays, scan capture cycles, power-up
before the resets act, or power and drop, which the sign-off runs of the
release judge.

Release 1.2
-----------

A reading of the Release 1.2 plan (Specification, section Release 1.2) and
the requirements of that release, against the working layouts on which the
plan's figures were taken, found these cases. It covered hold at the fast
corner across the tile's edge in flat timing, the least delays with and
without the strip's port buffers, scan shift hold inside the tile and
between tiles, the ports' electrical limits, setup at the slow corner and
the grid and drop, and found no failing case in the last five.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - P1
     - The strip's area goal sat at 3,052.5 um2, 1.5 um2 above the plan's
       figure of 3,051 and just under the 1.1 figure of 3,052.6, which the
       goal may not exceed. Two strip layouts of the plan measured 3,042.0
       and 3,051.4 um2, and the plan's own range of 140 +- 60 hold buffers
       alone spans about 8 um2, so a layout within the plan's error could
       fail ``goals`` and the release.
     - high
     - After the tile's outputs took their least delay, the strip came to
       3,029 um2, and the plan gives 3,030 +- 20 um2 with a goal of at most
       3,050 um2. The layouts differed because their inputs did. A layout
       is rebuilt exactly from the same files, so the release build gives
       the figure of the build it is checked against.
     - the strip's ``goals`` check in its record and ``--release`` runs
       of one clean checkout, and ``tests/layout_counts.py`` on its netlist
   * - P2
     - The strip's bar of 20,000 placed cells cannot be met with a buffer
       at each port, which sign-off's electrical check requires: 12,852
       cells of the strip's own logic and 10,723 port buffers come to
       23,575. The own check ``tests/layout_counts.py --cells-max 20000``
       then fails at the end of ``make own-checks``, and the plan named one
       attempt and no place for the miss.
     - high
     - The bar is listed as missed in the README, with its best figure
       with sign-off passing, the layout without port buffers (17,230
       placed cells by the same count) that failed the electrical check at
       9,362 ports, and the cause. The own check stays in, with the
       listed figure: it prints the count as a known miss, and fails if
       the count meets the bar or rises above the listed figure.
     - ``make own-checks`` on the release build, and the README's table
   * - P3
     - The strip's repair on extracted wires aims 6 ps beyond the hold
       margin at every end, and the strip's port buffers are not kept from
       resizing as the tile's are. On an earlier layout it turned 277 port
       buffers into hold cells, 265 of them on TSV read lanes of four
       tiles, which flat timing shows at 7.5 to 22.1 ps of hold with a
       plain buffer. Those cells count as port buffers, not as hold cells.
     - medium
     - Not changed for Release 1.2. On the release layout 3 of the
       strip's port buffers are hold cells, and sign-off's electrical check
       takes them as port buffers. The run record counts the strip's hold
       cells by cell type as well as by name. Keeping the port buffers as
       placed, and aiming the extra margin only at the ends where the router
       and sign-off differ, are left open.
     - the strip's electrical and slack checks, and the count of hold
       cells by type in the run record "Release 1.2: hold and port buffers
       recovered"

Noted without a change
----------------------

* An estimate from the flops and muxes gave about 14,000, 16,000 and
  21,000 tile cells at FIFO depths 3, 4 and 6. The first synthesis gave
  18,298, 20,409 and 24,577 (see the run records), so ``FIFO_DEPTH`` is 6,
  the depth nearest 25,000. Nothing is padded.
* The IR split of 0.5% in the tile and 1.9% in the top at the workload's
  power is reachable only with dense M8 and M9 straps. The grid's sizing
  rationale in the Specification, section Grid sizing, must show it.

The reading also covered the gearbox mapping, write steering with two
failures, throughput at each depth, data safety at depth 3, bursts that
cross slot boundaries, command-to-write-data spacing, the ``clk_cfg`` to
``clk_core`` relation, shift mode with clock gates opened by ``scan_en``,
pin counts against the edges, the strip outline and the capture to steered
register cycle, and found no fault in them.
