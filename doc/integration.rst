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
``hbm_strip``) of this build in ``build/handoff/``, from the routed tile and
strip and from the record run of each level that ``make signoff`` writes to
``build/signoff/hbm_tile`` and ``build/signoff/hbm_strip``. Those runs must
exist and have passed. ``HANDOFF_TILE_SIGNOFF`` and
``HANDOFF_STRIP_SIGNOFF`` name other runs, such as the ``--release`` runs
of ``make release`` in ``build/release/``. ``LEVEL`` stands for either
level.

Releases 1.0 and 1.1 are rebuilt from their own commits, e4c845a and
8857b5d. At 8857b5d, ``make signoff``, ``make handoff`` and
``make release`` rebuild, collect and judge the views of Release 1.1. The
figures of both releases stay in their run records ("Release 1.0 from one
clean checkout, in order" and "Release 1.1: the ECO that holds a closed
channel's write lanes low").

=========================  ==========================================  ==========================================
view                       target that builds it                       path under ``build/handoff/``
=========================  ==========================================  ==========================================
GDS                        ``tile-gds``, ``strip-gds``                 ``LEVEL/LEVEL.gds``
LEF abstract               ``tile-routed-views``,                      ``LEVEL/LEVEL.lef``
                           ``strip-routed-views``
Liberty, per corner        ``tile-routed-views``,                      ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``,
                           ``strip-routed-views``                      ``_fast.lib``
final netlist              ``tile-final``, ``strip-final``             ``LEVEL/LEVEL.v``
SPEF, per corner           ``signoff-tile``, ``signoff-strip``         ``LEVEL/LEVEL_slow.spef``, ``_typical.spef``,
                           (the level's run)                           ``_fast.spef``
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
database with the router's extraction, one corner a session, with the
constraints read in layout mode and without driving cells, so scan arcs are
included. They hold no clock uncertainty. Their setup and hold checks
include the derates of the constraints, and their clock-to-output arcs do
not. The top's derates therefore apply to those arcs once, as to any cell.

The SPEF files are those of the sign-off run. Because the kit's extraction
rules have one process corner, the three files of a level hold the same
parasitics. The SDC of each mode is written by the router from the final
layout with that mode set. It names the reference register of every port
budget, so it reads without the sign-off SDC procedures that the source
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
``scan_en``, which has arcs to both clocks, nor the arcs of the clock pins.

Placement and bumps
-------------------

The strip is 740.826 x 156.330 um with the tile as built, and routes
signals on M1 to M7. Its M8 and M9 carry its power straps, with M9 under
the bumps, so chip-level wires must not cross it. Releases 1.2 and 1.4
have the outline, pins, pin order, tile placement, channels and power grid
of Release 1.1. In Release 1.3, 118 pins of the west edge (the AXI4-Lite
ports, ``cfg_phase``, the reset pins and scan ports 4 and 5) lay elsewhere
along that edge, so a die floorplan made for 1.3 must take the west-edge
pins of 1.4's LEF, which are those of 1.2. From Release 1.4 the floorplan
places every west-edge port at a fixed location, so a change of the
netlist moves none of them. ``tests/compare_layouts.py`` compares these
between two layouts (Verification, section Checks outside the testbench).

The IR figures assume that each copy sits under a checkerboard of 16 um
VDD and VSS bumps at a 50 um pitch, 15 columns by 3 rows, centred on the
outline, each bump feeding the M9 straps of its net beneath it. The
strip's power grid stage writes this grid, and it is the list of power
sources in the strip's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - bump grid over one copy
     - value
   * - first bump (VDD), from the lower-left corner of the outline
     - 20.413 um east, 28.165 um north
   * - pitch in x and in y
     - 50 um
   * - bumps
     - 15 x 3, 23 VDD and 22 VSS (VDD where column plus row is even)

A copy meets this grid when a VDD bump of the die's array lies 20.413 um
east and 28.165 um north of the lower-left corner of its outline. Two
copies both meet it when their corners are apart by whole multiples of
50 um in x and in y that add up to a multiple of 100 um. Side by side in
one row, for example, their corners can be 800 um apart, which leaves
59.174 um between the outlines. The grid is symmetric about both centre
lines of the strip, and all four corner bumps are VDD. A copy mirrored
about either axis or rotated by 180 degrees therefore sees the same bumps,
and the figures below hold for it, when the same rule holds for the
lower-left corner of its outline on the die.

.. list-table::
   :header-rows: 1

   * - drop
     - VDD
     - VSS
     - limit
     - run
   * - strip, at the workload's power
     - 1.65%
     - 1.48%
     - 1.9%
     - strip record run, IR check
   * - tile, at the workload's power
     - 0.21%
     - 0.22%
     - 0.5%
     - tile record run, IR check
   * - worst tile instance, 1.25 x the workload's power
     - 1.99% (``u_tile1``)
     - 1.96% (``u_tile7``)
     - 3%
     - ``tests/ir_per_tile.py`` in ``make handoff``

The drops are taken from a supply of 0.70 V. Those of Release 1.1 are
given in the run record "Release 1.1: the ECO that holds a closed
channel's write lanes low", section Before and after. The tile pitch of
91.368 um does not match the bump pitch, so each tile instance sits at a
different offset against the bumps, and the worst instance governs.

``tests/ir_per_tile.py`` solves the strip's grid once per rail with the
tile's grid and cells in place of every tile instance. The wires, vias and
pins of the tile's grid, and each of its cells at the power of the tile's
run, are copied into the strip at the instance's place, so each tile
draws its current through its M6 pins as it does on the die. The figure
of an instance is the drop at its worst cell, scaled by 1.25. The tile
reaches the strip only through those pins, so the drop at a cell is at
most the tile's worst drop with its pins held at the supply plus the worst
drop at its pins. The check fails where the flat figure breaks that bound,
and it reports both. The top's drop at the instance's one point, which the
strip's own IR check reports, is no bound, because it can lie under the
drop at the tile's pins.

A copy at any other offset, including a shift of 50 um in one direction,
which swaps VDD and VSS, needs a new IR run. The power sources of the
strip's sign-off configuration are set to the M9 straps under the bumps
at that offset, the strip's power and IR checks are run with them, and
``tests/ir_per_tile.py`` is run on the result. If the two copies sit at
different offsets, each is analysed and the worse one governs.

The strip has one pin order. PHY ports sit on the south edge below their
tile and TSV ports on the north edge above it, with channel 0 at the west
end, pc0 in the west half of each tile and pc1 in the east half, and the
lanes of each half in ascending columns from west to east (Specification,
section Tile outline). A mirrored or rotated copy keeps this order on its
edges, and the die's PHY and TSV wiring of that copy must follow it.

.. list-table::
   :header-rows: 1

   * - orientation on the die
     - PHY edge
     - clocks, AXI4-Lite, scan and reset pins
     - channels and lanes, from west to east
   * - R0 (as built)
     - south
     - southwest corner, west edge
     - channel 0 to 7, lanes ascending
   * - MY (mirrored about the vertical axis)
     - south
     - southeast corner, east edge
     - channel 7 to 0, pc1 before pc0, lanes descending
   * - MX (mirrored about the horizontal axis)
     - north
     - northwest corner, west edge
     - channel 0 to 7, lanes ascending
   * - R180
     - north
     - northeast corner, east edge
     - channel 7 to 0, pc1 before pc0, lanes descending

Power
-----

Peak load is the testbench's ``workload`` test, with every channel
bursting back to back (Specification, section Grid sizing). Its power
comes from the record runs of ``make signoff``, at the signed-off period.
Sign-off takes power at the typical corner, and its IR analysis uses the
same supply of 0.70 V. The current is therefore the power divided by
0.70 V. VDD carries this current into a copy and VSS carries it back. The
strip's figure counts every tile instance at the power of the tile's run.
The power of Release 1.1 is given in the run record "Release 1.1: the ECO
that holds a closed channel's write lanes low", section Before and after,
and the figures expected of Release 1.2 in the Specification, section
Release 1.2.

.. list-table::
   :header-rows: 1

   * - part
     - power at peak load (mW)
     - current per rail (mA)
     - power at 1.25 x peak load (mW)
     - current per rail (mA)
   * - one copy of the strip
     - 170.04
     - 242.9
     - 212.55
     - 303.6
   * - its eight tiles
     - 159.91
     - 228.4
     - 199.89
     - 285.6
   * - its own cells
     - 10.13
     - 14.5
     - 12.66
     - 18.1
   * - one tile
     - 19.99
     - 28.6
     - 24.99
     - 35.7
   * - both copies
     - 340.08
     - 485.8
     - 425.10
     - 607.3

The drop limit of 3% per rail applies at 1.25 times peak load
(Specification, section Power).

Clocks
------

``clk_core`` and ``clk_phy`` enter at the southwest corner from the PHY's
clock source. ``clk_cfg`` is made inside the strip from ``clk_core``, so
its insertion counts with ``clk_core``. Insertion is measured from the
strip's clock pin to the registers of the latest tile, with the tile's
insertion taken from its timing view and with the derates of the
constraints. The Specification allows 595 ps of insertion, planned as
295 ps to the tile's pin, 270 ps inside the tile and 30 ps of derate
margin, and 100 ps of skew across the hierarchy (Specification, section
Clocking).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - strip pin to tile pins (ps)
     - inside the tile (ps)
   * - ``clk_core``
     - SS
     - 448.2
     - 30.2
     - 254.9 to 277.9
     - 169.9 to 172.4
   * - ``clk_phy``
     - SS
     - 448.7
     - 37.7
     - 265.4 to 270.6
     - 178.0 to 178.4
   * - ``clk_core``
     - FF
     - 308.0
     - 24.7
     - 174.9 to 196.9
     - 111.0 to 112.3
   * - ``clk_phy``
     - FF
     - 314.0
     - 11.6
     - 186.6 to 192.1
     - 121.9 to 122.1

The figures are ``make strip-clock-report`` on the build of
``make signoff``, with the derates of the constraints and the router's
extraction. Skew is between the late arrivals at all registers of the
clock across the hierarchy, the strip's own and every tile's. In Release
1.1 the insertion at SS was 420.1 ps for ``clk_core`` and 445.7 ps for
``clk_phy``, with 41.9 and 45.9 ps of skew (run record "Release 1.1: the
ECO that holds a closed channel's write lanes low", section In order from
one clean checkout).

The strip's port budgets count from the clock's mean arrival at the
strip's registers, and the timing views carry the strip's insertion. The
PHY's clock path to its registers on the ``phy_`` ports must therefore be
matched to its path to the strip's ``clk_phy`` pin plus the strip's
insertion of ``clk_phy``, at SS and at FF. The same holds for the die's
registers on the ``tsv_`` ports and ``clk_core``. A die register clocked later than the
strip's registers loses the difference from the setup of its paths into
the strip and from the hold of its paths out of it. Clocked earlier, it
loses it from the hold of its paths in, where the least delay of 0 ps
leaves no room, and from the setup of its paths out.

Port timing
-----------

Every port except the resets is budgeted against the clock that times
it, counted from that clock's mean arrival at the strip's registers. The SDC
of the hand-off names the reference register of each budget. The most
delay is the time that the die's side of a path may take, from its
register's clock edge to the pin for an input and from the pin to its
register's capture for an output. The least delay is the shortest time
that the die's side may take, and it is 0 ps at every port
(Specification, section Least delays). The figures are the
Specification's (sections Clocks and modes and Budgets), as the strip's
constraints set them.

.. list-table::
   :header-rows: 1

   * - ports, ``func`` mode
     - clock
     - period (ps)
     - most delay (ps)
     - least delay (ps)
   * - ``phy_chC_...``
     - ``clk_phy``
     - 941.176
     - 376
     - 0
   * - ``tsv_chC_...``
     - ``clk_core``
     - 941.176
     - 423
     - 0
   * - ``s_axil_...``
     - ``clk_cfg``
     - 1,882.353
     - 941
     - 0
   * - ``cfg_phase``, ``scan_en``, ``scan_in`` and ``scan_out`` [0], [1], [4]
     - ``clk_core``
     - 941.176
     - 470.6
     - 0
   * - ``scan_in`` and ``scan_out`` [2], [3]
     - ``clk_phy``
     - 941.176
     - 470.6
     - 0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_cfg``
     - 1,882.353
     - 941.2
     - 0
   * - ``rst_core_n``, ``rst_phy_n``, ``rst_cfg_n``
     - none
     -
     - 941.176 from the pin to the first synchronizer stage, without clock
       latency
     - no hold relation

In ``shift`` mode every clock runs at 10,000 ps, and every port except
the resets has a most delay of 3,000 ps (30% of the period) and a least
delay of 0 ps. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every
input and 3 fF on every output. Inside the strip, 60 ps of each ``phy_``
and ``tsv_`` path belong to its port buffer and the wire to the tile pin
(Specification, section Tile port delays). Every strip port keeps its port
buffer from Release 1.2 on.

The tile is laid out against least delays of its own. They are -15 ps on
its ``phy_`` and ``tsv_`` inputs and outputs and on ``scan_in``, and 0 ps
on its ``cfg_`` ports and ``scan_out`` (Specification, section Least
delays). The negative figure covers the derates on the strip's clock
trunk, which clocks the tile's registers without a common path to the
strip's reference. The hold delay of these boundary paths thus lies
inside the tile, and the strip's pins keep their least delay of 0 ps.

``scan_en`` is constant in both modes, so neither times its setup. The
die must change it only around a shift, while the clocks run at the
shift period.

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
holds such a master off until the slave can answer. The slave drops the
accesses outstanding at ``rst_cfg_n`` without a response, so the master
must be reset by ``rst_cfg_n`` as well.

Reset sequence
--------------

The reset pins are asserted and released asynchronously. The flops reset
synchronously, so ``clk_core`` and ``clk_phy`` must run while a pin is
low, and every pin must stay low for at least four ``clk_core`` cycles
(3,765 ps), so that both clocks sample it.

.. list-table::
   :header-rows: 1

   * - pin
     - resets
     - keeps
   * - ``rst_core_n``
     - the FIFOs and ports of every tile, the error counters
     - mode and maps
   * - ``rst_phy_n``
     - the FIFOs and ports of every tile
     - counters, mode and maps
   * - ``rst_cfg_n``
     - the AXI4-Lite slave, ``MODE``, ``MAP0`` to ``MAP5``, the counters
     - the tiles' FIFOs

The sequence after power-up is:

#. Hold ``rst_core_n``, ``rst_phy_n`` and ``rst_cfg_n`` low for at least
   four ``clk_core`` cycles, then release them.
#. Write ``MAP0`` to ``MAP5`` of each channel.
#. Write ``MODE`` last, with ``ENABLE`` set and ``PARITY_CHECK`` as
   wanted (it is set after reset).
#. Start commands and write data on a channel only while its
   ``phy_ready`` is high.

``phy_ready`` rises once both FIFOs of both pseudo-channels run and
``MODE.ENABLE`` is set. The earliest and latest ``clk_phy`` edges of the
rise after each reset, and what a reset does to the bursts in flight, are
given in Interface, sections Resets and Clocks and resets.

``MODE.ENABLE`` must be cleared before a map is changed, and every map
must be written before ``MODE.ENABLE`` is set. After ``rst_cfg_n`` the maps
are at their reset value, which marks no lane, and ``MODE.ENABLE`` is low,
so steps 2 and 3 are repeated in that order. From Release 1.1 a closed
channel drives no write lane, so these two rules are what keeps a failed
TSV quiet (Interface, section Failed TSV lanes). ``rst_core_n`` or ``rst_phy_n`` alone
keeps the mode and maps.

Scan
----

``scan_en`` selects shift in all chains and opens all clock gates, so
``clk_cfg`` equals ``clk_core`` while it is high.

Only the write TSV lanes are gated by ``scan_en``. In shift they are low,
and write valid, the selects and the command fields carry the chains'
data. In capture cycles (``scan_en`` low between shifts) the lanes, write
valid, selects and command fields show their registers' scan-loaded
values, and the capture edge loads them from the loaded tile enable, lane
selects and FIFO data, so a failed TSV is driven whenever a pattern puts a
1 there. A pattern keeps every TSV output low when it loads 0 into the
write lane, write valid, select and command registers, the tiles' enable
registers and the top's ``MODE.ENABLE`` bits. Shift runs at 100 MHz
(10 ns) on all clocks. The strip has six chains (``scan_in[5:0]``,
``scan_out[5:0]``), each on one clock. Chains 0 to 3 run through the
tile chain of the same index in tile 0 to tile 7 and end in one return
flop each.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops
     - shift at 100 MHz (us)
   * - 0, 1
     - ``clk_core``
     - tile chains 0 and 1 (3,441 flops each), eight times, and a return
       flop
     - 27,529
     - 275.29
   * - 2, 3
     - ``clk_phy``
     - tile chains 2 and 3 (2,760 flops each), eight times, and a return
       flop
     - 22,081
     - 220.81
   * - 4
     - ``clk_core``
     - the top's ``clk_core`` flops
     - 856
     - 8.56
   * - 5
     - ``clk_cfg``
     - the top's ``clk_cfg`` flops
     - 2,280
     - 22.80

The lengths are those of the chain lists that stitching writes, the
strip's for chains 4 and 5 and the tile's for the tile chains
(Verification, section Scan shift). Stitching takes every flop. From
Release 1.3 chain 5 holds the AXI4-Lite slave's own reset register as
well, and the other chains have the lengths of Release 1.0. All chains shift at once, so a load takes as long as the
longest chain, 27,529 cycles of 10 ns or 275.29 us.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - limitation
     - reason
     - described in
   * - A one-slot FIFO slip is not reported when the pointer crossing
       lies in the resolution window of the synchronizer's first stage and
       the resolution moves by one cycle against the slip at the same
       moment. Data stay in order, and only the latency changes by one
       slot.
     - No detector on the synchronized pointer can tell this slip from
       jitter. A second pointer copy that crosses half a cycle later
       would, but it costs about 580 cells a tile, falling-edge registers
       in the chains and a half-cycle path, and it is not in the frozen
       RTL.
     - Interface, section FIFO slips
   * - A map written while its channel is open can still drive a newly
       marked TSV in three ``clk_core`` cycles, and a channel opened after
       ``rst_cfg_n`` before its maps are written steers with maps that mark
       no lane.
     - A mark passes three registers, and the maps' reset value marks no
       lane. Software clears ``MODE.ENABLE`` before it writes a map and
       writes the maps before it sets ``MODE.ENABLE``, as the reset
       sequence requires. Release 1.0 could also toggle a failed TSV on a
       closed channel and in shift, which Release 1.1 and later do not.
     - Interface, section Failed TSV lanes
   * - Counter saturation at ``0xFFFF`` is not simulated.
     - It needs 65,535 events.
     - Verification, section What is not checked
   * - A synchronizer stage that holds a value between old and new, and a
       crossing slower than one period, are not simulated.
     - Zero-delay simulation does not capture a pointer in transition.
       Both are left to the sign-off crossing check.
     - Verification, section What is not checked
   * - The clock trees are the tree builder's, balanced to the tiles'
       clock pins, not the planned trunks with matched taps.
     - The trunks, built on the same layout, reached the tile registers
       about 50 ps later with more skew, 283 more hold buffers and
       0.79 mW more clock power. Insertion and skew are within their
       budgets.
     - Specification, section Clocking
   * - The strip's DRC deck runs on 240 of the die's 1,200 windows.
     - Sign-off draws that many.
     - README, section Open points
   * - ``make strip-scan-shift`` loads every flop and shifts 256 cycles.
     - A full serial shift of the strip took 93 to 99 minutes on the
       builds of Releases 1.0 and 1.1, where it passed. It is run by hand.
     - Verification, section Scan shift
   * - The strip has more than 20,000 placed cells.
     - Sign-off's electrical check needs a buffer at every strip port, and
       the port buffers with the strip's own logic exceed that count
       before any clock or repair cell is added.
     - Specification, section Release 1.2

Figures against their targets are listed in the README, section Targets
and results.
