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

The Makefile builds all views from a clean checkout, for both levels
(``hbm_tile`` and ``hbm_strip``).

=====================================  ===============================================
item                                   content
=====================================  ===============================================
GDS                                    tile and strip layouts
LEF abstracts                          outline, pins and obstructions of each level
Liberty timing views                   one per corner, SS for setup and FF for hold
netlists                               final netlist of each level
SPEF                                   parasitics of each level per corner
SDC                                    one per mode, ``func`` and ``shift``
peak-load activity                     switching activity of the testbench's workload
grid sizing rationale                  the Specification, section Grid sizing
IR reports                             worst drop per rail of each tile instance at
                                       1.25 times peak load
=====================================  ===============================================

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
