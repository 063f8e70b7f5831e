First synthesis and FIFO depth
==============================

The tile was synthesized alone and the strip with ``hbm_tile`` as a black box, both at the slow
corner (SS, 0.63 V, 100 C) on RVT cells, with the functional-mode constraints. The tile was
then synthesized at each accepted ``FIFO_DEPTH`` from a copy of the package in which only that
value differs (``make synth-depths``). Every count below includes the registers that the kept
register policy holds for the equivalence and RTL checks.

Port paths and the estimated clock tree
---------------------------------------

The first tile run at depth 4 (20,401 cells, 9,706 registers) missed the clock by 32 ps by the
layout estimate, on port paths only. The latest path ran from a flag register of the write
FIFO's reader to ``cfg_err_parity[0]`` with -28.6 ps of slack. The log lines are kept in the
tools folder, in its log excerpts.

Synthesis counts port delays from the clock source when it estimates a tree, so an output lost
the tree's depth (208 ps) and an input gained it. The constraints give every port budget
against the registers' mean clock arrival, as sign-off measures it, so both were wrong by the
tree. The synthesis script now sets a zero clock latency, which makes the clocks ideal and
counts the budgets from the registers' edge. The port paths then had 168 ps to spare, and the
latest path is inside the read FIFO's reader.

.. list-table::
   :header-rows: 1

   * - tile, depth 4
     - cells
     - estimate slack (ps)
     - latest path
   * - tree estimated
     - 20,401
     - -32
     - reader flag to ``cfg_err_parity[0]``
   * - ideal clocks
     - 20,409
     - +3
     - ``read_half`` to ``flags[1]`` in the read FIFO's reader

Cell counts by depth
--------------------

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - cells
     - registers
     - inverters
     - clock gates
     - area (um2)
     - estimate slack (ps)
     - WNS, ideal clocks (ps)
     - CPU (s)
     - memory (MB)
   * - 3
     - 18,298
     - 8,358
     - 3,302
     - 24
     - 3342.5
     - +1
     - -39.5
     - 8.9
     - 213
   * - 4
     - 20,409
     - 9,706
     - 3,323
     - 32
     - 3844.1
     - +3
     - -52.5
     - 9.7
     - 227
   * - 5
     - 22,447
     - 11,054
     - 3,328
     - 40
     - 4328.6
     - +5
     - -63.8
     - 12.0
     - 241
   * - 6
     - 24,577
     - 12,402
     - 4,029
     - 48
     - 4798.5
     - +37
     - -14.3
     - 12.1
     - 259

Each slot adds 1,348 registers and about 2,100 cells. Depth 6 comes nearest the planned 25,000
cells, 423 (1.7%) short of it. The counts lie 3,600 to 4,400 cells above the plan's estimate
of 14,000, 16,000 and 21,000 at depths 3, 4 and 6.

The estimate slack is that of the layout estimate (wires, buffers at the ports and the trees
behind clock gates). The WNS is timed with ideal clocks and wires by fan-out alone, before any repair. At
every depth the worst of these paths runs from a repair-map register through the per-lane
select decode to a write-steering select register, for example at depth 4:

.. code-block:: text

   Endpoint u_pc0.u_write_steering.g_group[1].g_lane[8].g_source[0].g_data.chosen$_DFF_P_/D, slack -52.5050
   Startpoint map[17]$_DFF_P_/CLK, rising edge of clk_core

A tile synthesis takes about 9 s of wall time on four threads and 230 MB.

Strip
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - area (um2)
     - estimate slack (ps)
     - WNS, ideal clocks (ps)
     - wall time (s)
     - memory (MB)
   * - ``hbm_strip``, tiles as black boxes
     - 13,340 and 8 tiles
     - 3,137
     - 9
     - 1794.1
     - +8
     - -15.8
     - 4.8
     - 270

The strip's own logic is 1,340 cells over the planned 12,000, within the ceiling of 24,000. Its
latest path runs through the increment of a parity error counter in a channel's registers
(``count[0]`` to ``count[10]``). The port buffers are added in layout and are not counted here.

Equivalence
-----------

``make equiv-tile`` proved the depth-4 tile netlist equal to the RTL in 11 s, and
``make equiv-strip`` the strip netlist, with its eight tiles compared at their pins, in 6 s. A
copy of the tile netlist with one ``AND2x2`` changed into an ``OR2x2`` failed, as it must: the
checker answered not equivalent and named the changed cell (see the tools folder's log
excerpts).

Not checked
-----------

Hold is not timed by synthesis. The slack figures rest on the estimate and on ideal clocks, and
no layout has been run on these netlists. The counts hold for the RTL whose hashes stand in each
run's ``inputs.sha256``, and change with it.
