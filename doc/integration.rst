Integration
===========

``hbm_strip`` is delivered as a hard block that serves eight channels, and
the die holds two copies of it. Each copy faces the PHY with its south edge
and the TSV field with its north edge, takes its AXI4-Lite, scan and reset
signals on the west edge, and its clocks at the southwest corner. The
ports and registers are given in the Interface document, and the design in
the Specification.

Hand-off
--------

``make handoff`` collects the views of both levels (``hbm_tile`` and
``hbm_strip``) in ``build/handoff/``, from the final layouts and from the
sign-off run of each level in ``build/signoff/``. Those runs must exist and
have passed. ``LEVEL`` stands for either level.

=========================  ==========================================  ==========================================
view                       target that builds it                       path under ``build/handoff/``
=========================  ==========================================  ==========================================
GDS                        ``tile-gds``, ``strip-gds``                 ``LEVEL/LEVEL.gds``
LEF abstract               ``tile-routed-views``,                      ``LEVEL/LEVEL.lef``
                           ``strip-routed-views``
Liberty, per corner        ``tile-routed-views``,                      ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``,
                           ``strip-routed-views``                      ``_fast.lib``
final netlist              ``tile-final``, ``strip-final``             ``LEVEL/LEVEL.v``
SPEF, per corner           ``signoff`` (the level's run)               ``LEVEL/LEVEL_slow.spef``, ``_typical.spef``,
                                                                       ``_fast.spef``
SDC, per mode              ``handoff``                                 ``LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
workload activity (SAIF)   ``handoff``                                 ``hbm_strip/hbm_strip_workload.saif``
drop per tile instance     ``handoff``                                 ``hbm_strip/hbm_strip_ir.txt``
manifest                   ``handoff``                                 ``manifest.json``
=========================  ==========================================  ==========================================

Each view is copied into ``build/handoff/`` by ``handoff``, which builds
whatever is missing or out of date first. The grid sizing is derived in the
Specification, section Grid sizing.

The abstracts block every routing layer that the level uses over the whole
outline (M1 to M6 for the tile, M1 to M9 for the strip), so only the pins
are open to the top. The timing views are written from the routed
database with the router's own extraction, one corner a session, with the
constraints read in layout mode and without driving cells, so scan arcs are
included. They hold no clock uncertainty. Their setup and hold checks
include the derates of the constraints, and their clock-to-output arcs do
not, so the top's derates apply to those arcs once, as to any cell.

The SPEF files are those of the sign-off run. The kit's extraction rules
have one process corner, so the three files of a level hold the same
parasitics. The SDC of each mode is written by the router from the final
layout with that mode set. It names the reference register of every port
budget, so it reads without the sign-off helper that the source
constraints use.

The activity comes from the testbench's ``workload`` test (seed 1, at the
signed-off period) on both final netlists together, with the kit's cell
models and no cell timing, and the run must pass. It covers the strip's
nets and those inside every tile instance, under the scope
``hbm_strip_tb/dut``, which is the scope to give ``read_saif``. The drop
report gives the top's drop at each tile instance plus the tile's own, at
1.25 times the workload's power, from both sign-off runs.

``manifest.json`` lists every file with its size and SHA-256, the commit
and whether the tree was clean, and for each level the sign-off run folder,
its verdict and the sources changed since that run. It is written only if
both runs passed and every build file that a run recorded (the layouts,
the synthesized netlists and the tile's views) is still the one it judged.

Before the manifest is written, ``handoff-check`` compares the strip's
views with its final layout and fails on any difference:

* every pin of the DEF is in the abstract with the same direction, layer
  and shapes, and no other pin is, and the abstract's size is the die's
* every metal layer that carries wires or pins is obstructed over the whole
  outline
* at each corner, the router times the routed strip with the parasitics the
  views were written from, and every setup, hold and clock-to-output arc of
  the view must be within 2 ps of it. This is done three times, with every
  input's transition and every output's load at 0 ps and 3 fF (the load of
  the constraints), at 40 ps and 11.52 fF, and at 80 ps and 46.08 fF.

Its report is in ``build/verify/check_views/report.txt``.

Arcs of the reset pins are not compared, because their paths to the first
synchronizer stage are bounded without clock latency, and neither is
``scan_en``, which has arcs to both clocks, nor the clock pins' own arcs.

Placement and bumps
-------------------

The strip is 740.826 x 156.330 um with the tile as built, and routes
signals on M1 to M7. Its M8 and
M9 carry its power straps, with M9 under the bumps, so chip-level wires
must not cross it. VDD and VSS bumps alternate at a 50 um pitch over it.

The tile pitch of 91.368 um does not match the bump pitch, so each tile
sits at a different offset against the bumps, and the worst instance
governs the drop. The IR reports hold for a bump grid centred on the
strip. A copy placed at another offset against the chip's bump array, or
in another orientation, needs a separate analysis, and the worse of the
two copies governs.

Clocks
------

``clk_core`` and ``clk_phy`` enter at the southwest corner from the PHY's
clock source, and ``clk_cfg`` is made inside the strip. The insertion delay
of ``clk_core`` is at most 595 ps from the strip's pin at SS with derates,
planned as 295 ps of trunk, 270 ps inside the tile and 30 ps of derate
margin. The strip's port delays (376 ps on the ``phy_`` ports) count from
the clock's arrival at its registers, so the PHY's clock paths to its
registers on these ports must be matched to the strip's measured
insertion. The timing views carry that insertion. In the signed-off
build of 29a8002 it is 411.6 ps for ``clk_core`` and 443.8 ps for
``clk_phy`` at SS with derates, and 285.7 and 309.1 ps at FF, measured to
the tile registers.

Configuration access
--------------------

Each copy has a separate AXI4-Lite slave with 512 bytes of registers
(``0x000`` to ``0x1FF``). The ``s_axil_`` ports are timed on ``clk_cfg``,
half the ``clk_core`` rate, with 941 ps outside the strip in each direction.
A master on ``clk_core`` samples and changes the ``s_axil_`` signals only at
a ``clk_core`` edge that ends a cycle in which ``cfg_phase`` is high, so it
uses ``cfg_phase`` as the enable of its AXI4-Lite registers. Its path
between its register and the port then has one ``clk_core`` cycle.
``cfg_phase`` stays low while the configuration logic is in reset, which
holds such a master off until the slave can answer.

Reset sequence
--------------

Both clocks must run during reset, because the flops reset synchronously.

#. Hold ``rst_core_n``, ``rst_phy_n`` and ``rst_cfg_n`` low for at least
   four ``clk_core`` cycles, then release them.
#. Write ``MAP0`` to ``MAP5`` of each channel.
#. Write ``MODE`` last, with ``ENABLE`` set and ``PARITY_CHECK`` as
   wanted (it is set after reset).
#. Start commands and write data on a channel only while its
   ``phy_ready`` is high.

``MODE.ENABLE`` must be cleared before a map is changed. After
``rst_cfg_n`` the maps are at their reset value and ``MODE.ENABLE`` is
low, so steps 2 and 3 are repeated. ``rst_core_n`` or ``rst_phy_n`` alone
keeps the mode and maps. What each reset does to traffic in flight is
given in the Interface document, section Resets.

Scan
----

``scan_en`` selects shift in all chains and opens all clock gates, so
``clk_cfg`` equals ``clk_core`` while it is high. Shift runs at 100 MHz on
all clocks. The strip has six chains (``scan_in[5:0]``,
``scan_out[5:0]``), each on one clock.

=======  ============  ============================================
chain    clock         contents
=======  ============  ============================================
0, 1     ``clk_core``  tile chains 0 and 1, tile 0 to tile 7
2, 3     ``clk_phy``   tile chains 2 and 3, tile 0 to tile 7
4        ``clk_core``  the top's ``clk_core`` flops
5        ``clk_cfg``   the top's ``clk_cfg`` flops
=======  ============  ============================================

The chain lengths follow from the stitched netlist, which is part of the
hand-off.

Open items
----------

What is measured so far, and what is not yet met, is listed in the README's
results table. Sign-off misses that are still open stand in the pending
list with their figures.
