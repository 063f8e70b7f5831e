Verification
============

The top-level testbench ``hbm_strip_tb`` surrounds ``hbm_strip`` with the
parts of the die that it serves: a PHY on every channel, a DRAM model
behind the TSV lanes of every pseudo-channel, and an AXI4-Lite master. It is
written from the Interface and the Specification, not from the RTL, and
it checks the design against its reference model. A run is
chosen with ``+test=NAME`` and seeded with ``+seed=N``. It ends with
``BENCH PASS``, or with ``BENCH FAIL`` after printing each mismatch. The
design stands once, as ``dut``, and the testbench does not look inside it.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tb/hbm_ref_pkg.sv``
     - reference model: command words and parity, pseudo-channel split and
       die selects, gearbox, repair-map sorting, write steering, read map
       derived by inverting the write map, map packing, register model
   * - ``tb/hbm_bench_pkg.sv``
     - random source, DRAM model, PHY driver, scoreboards
   * - ``tb/axil_master.sv``
     - AXI4-Lite master that follows ``cfg_phase``, with protocol checks
   * - ``tb/hbm_strip_tb.sv``
     - clocks and resets, the design, one process per clock, the tests
   * - ``tests/depth_sweep.sh``
     - the FIFO depth sweep

Both clocks run at ``+period_ns`` rounded to whole picoseconds, so that
they keep the same period. The phase of ``clk_phy`` is drawn from
the seed between 2% and 98% of the period, and a test moves it or stops the
clock by holding ``clk_phy`` low. Inputs change 20% of a period after an
edge of their own clock, and outputs are sampled at the edge. The AXI4-Lite
master acts only at ``clk_core`` edges that end a cycle in which
``cfg_phase`` is high. The random source is part of the testbench, so all
simulators draw the same stimulus for a seed.

At boot, ``workload`` loads random two-failure maps into every channel and
``repair`` its edge cases. The reset, phase and slip runs load random maps
into two channels, and the other channels and runs keep the reset maps,
which have no failure. While traffic runs, a map register is written only
while its channel is closed.

The PHY driver of a channel starts commands and write data only in a cycle
after one in which ``phy_ready`` was high. A burst is a row command that
opens the row and a column command in the same cycle, and its write halves
follow two cycles later, lane-major. In the workload pattern each cycle
carries one burst, alternately for pseudo-channel 0 and 1, and each
pseudo-channel alternates writes and reads. Each pseudo-channel thus moves
one burst every two cycles with random data. Other runs draw bursts at
random and add filler commands, some of them with bad parity.

The Interface passes opcodes through without meaning, and the DRAM model
gives them one. Row opcode 1 opens a row, column opcodes 4 and 5 write and
read, and other opcodes are carried but ignored. The model takes
the write halves two TSV cycles after a column write, gathers each group
through the inverted write map of its repair map, and stores the burst
under its die, bank, row and column. It answers a column read with half A
two cycles later and half B one cycle after that, ``rd_first`` on half A,
each group steered by the write rule with the read map, and random data on
every failed or unused lane, so a read through the wrong lane shows. While
a channel is in reset or closed, the model drives bursts that no command
asked for, and the design must discard or deliver them whole.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - check
   * - commands and write halves
     - Every command and write half sent while the channel is open leaves
       on the TSV side of its pseudo-channel with the fields, die select
       and data that were sent, in order. The distance in cycles between
       the PHY side and the TSV side is the same for every item from one
       reset to the next. Bad-parity words are dropped while
       ``MODE.PARITY_CHECK`` is set and carried while it is clear.
   * - TSV side
     - Selects are one-hot or zero, command fields are zero without a
       select, and failed lanes and lanes past data lane 35 are low.
   * - read bursts
     - Half A with ``rd_first`` is followed in the next cycle by half B.
       Each burst equals the next one that the DRAM model sent, in order,
       and its latency is at least 5 and at most 8 cycles. A shorter one
       would mean the reader took a slot before its pointer step had
       passed both synchronizer stages.
   * - registers
     - Each read matches the register model, except the counters below.
       Unmapped addresses answer SLVERR and change nothing.
   * - counters
     - Parity counts are exact whenever they are read with no event in
       flight. Slip counts are zero at the end of every run but ``slip``.
       In ``slip`` each slip count of each channel lies between 1 and 4.
   * - AXI4-Lite
     - A response comes only for an access that is outstanding and holds
       until it is taken. Accesses handshaken together are answered write
       first, and a read then returns the new value.
   * - control outputs
     - Valids, selects, ``phy_ready``, ``cfg_phase`` and the AXI4-Lite
       handshakes are known (not X or Z) once the boot reset has acted,
       which the four-state simulator checks. ``cfg_phase`` alternates in every
       cycle.

A reset or a closing channel may lose what is in flight, and these items
are marked as such when the reset or the register write starts. They may
still arrive until the reset or the close has taken effect, and are then
dropped from the scoreboards, so that a late delivery shows as stale. A
read burst may also be cut after its half A has left. Nothing else is
relaxed. Each delivered burst must be whole and in order, and no item sent
before a reset may arrive after it has taken effect.

.. list-table:: Bounds around resets and closed channels, in cycles
   :header-rows: 1
   :widths: 28 36 36

   * - event
     - TSV and PHY ports quiet
     - ``phy_ready`` low
   * - ``rst_core_n`` or ``rst_phy_n``
     - from 8 after the pin falls to 7 after it rises
     - the same
   * - ``rst_cfg_n``
     - TSV side from 24 after the pin falls, PHY reads from 34, until the
       channel is opened again
     - from 24 after the pin falls until it is opened again
   * - ``MODE.ENABLE`` cleared
     - TSV side from the edge after the write response, PHY reads 10
       cycles later
     - from 4 cycles after the write response

In the reset task, ``phy_ready`` of every channel must also be low in the
cycle that ends with the fifth ``clk_phy`` edge after ``rst_core_n`` or
``rst_phy_n`` falls, unless the pin falls in the time step of a ``clk_phy``
edge. ``cfg_phase`` must be low from 4 cycles after ``rst_cfg_n`` falls
until it rises. The configuration reset reaches the channel registers one
after another along the register bus, which is why its bounds are wider.
Around it the tile may steer a half with the reset maps as well as with the
loaded ones (Interface, section Requests that meet), and the DRAM model
accepts either.

The counter rules are checked with bad-parity streams on channels 0 and 7:
pseudo-channel 0 has an event on every ``clk_core`` edge and
pseudo-channel 1 on every second edge, shifted by one edge between two
otherwise equal trials. Each trial clears the counter and reads it while
the events arrive, once as two accesses and once as a write and a read
handshaken together. The two alternate streams must add up to the full
stream, and the count must lie within the edges that the handshakes allow.
A clear counts the event on its own edge, and a read includes the events
counted before its edge (Specification, section Error counters). Both
act on ``clk_cfg`` edges, so the full stream must read an even number and
the two alternate streams the same number. A clear that acted on two
``clk_core`` edges, or on the edge between, would give an odd number.

Assertions in the RTL
---------------------

The RTL holds concurrent assertions on the FIFO pointer codes and read
selects, the steering selects, the die selects of a closed pseudo-channel,
the copies of ``cfg_phase`` along the register bus, the counter clears,
the AXI4-Lite handshakes and the slave's ready outputs while it is in
reset. Any failed assertion fails the run. Each is off
while its reset is high, and is armed only once that reset has been high for
four cycles of its clock. Sign-off's gate-level check simulates the tiles as
RTL from random state, and a tile's reset synchronizer can then pulse its
reset for a cycle or two before the pin's reset arrives, which leaves the
FIFO reader with an arbitrary pointer. The arming flags drive no logic, and
the synthesized netlists are the same with and without them.

With one read select of the FIFO reader forced high, every run of the
tile's bench check (commit 2a30e44) stopped on ``single_select``, in the
workload run 27 ns after the start, once the boot reset had ended.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``+test=workload +seed=1``
     - peak load on all 16 pseudo-channels with random two-failure maps
       loaded at boot in every channel, printing both figures
   * - ``+test=reset_core +seed=2``
     - ``rst_core_n`` alone in mid-traffic, once for 16 cycles and once for
       the minimum of 4, each followed by an access in the first cycle that
       ``phy_ready`` allows. Counters are cleared, and mode and maps are
       kept
   * - ``+test=reset_phy +seed=3``
     - the same with ``rst_phy_n``, with counters, mode and maps kept
   * - ``+test=reset_cfg +seed=4``
     - ``rst_cfg_n`` alone in mid-traffic, for 40 cycles and for 4, with a
       write and a read outstanding, which must not be answered. Reset
       values are read in the first cycle after the reset, the maps are
       loaded again, and the FIFO spacing is unchanged
   * - ``+test=repair +seed=5``
     - three map sets: edge pairs (0 and 1, 36 and 37, 0 and 37), adjacent
       and unsorted pairs, repeats and positions of 38 or more in every
       group of every channel at boot, then the same shifted onto other
       groups in channels 0 to 3 and random two-failure maps with many
       adjacent pairs in channels 4 to 7, each loaded while those channels
       are closed and the others carry traffic, then the 23 map sets of the
       sweep (see below)
   * - ``+test=parity +seed=6``
     - bad parity at random and back to back, both words of a cycle for one
       pseudo-channel and one each. Channels 6 and 7 run with the check
       off, and then the check is switched
   * - ``+test=counters +seed=7``
     - exact counts, the strobe rule of the clear, and the counter rule
       against event streams on both phases of ``clk_cfg``
   * - ``+test=axi +seed=8``
     - reset values, unmapped addresses (some of which would alias a
       ``MODE`` register if upper address bits were ignored), byte strobes,
       ignored address bits 1:0, ``W`` before ``AW``, slow response
       takers, a write and a read handshaken together, then traffic
       through the maps that the random writes left
   * - ``+test=phase +seed=9``
     - six ``clk_phy`` phases in one run, from 28 ps to 28 ps short of a
       period, each set under ``rst_phy_n``. No slip may be counted
   * - ``+test=slip +seed=10``
     - ``clk_phy`` stopped for four cycles in mid-traffic. The slips are
       counted, ``rst_phy_n`` recovers the channels, and no slip follows.
       Each counter is then cleared in turn, and the counts left must
       stand
   * - ``+test=enable +seed=11``
     - channels closed from reset while the PHY sends and the DRAM model
       answers, then per channel the maps loaded (odd channels) and
       ``MODE.ENABLE`` set, two channels closed in traffic while the PHY
       keeps sending, given new maps and opened again

The map sweep of ``repair`` puts a pair of odd positions two apart in
every group of the map, unsorted in one set and sorted in the next, and
moves the pair up by two lanes from set to set, so that over 19 sets every
group holds every odd position from 1 to 37. A lane compare whose
constant is wrong in its lowest bit differs from the right one only at an
odd position. The last four sets hold positions past the last lane (40 and
48, and 38 and 56, each pair in both orders), which a stuck bit would bring
below it. Each set is loaded into two channels four apart while the others
carry traffic, and then into the two channels two places on. Every tile
has the same steering, so the pairs move along the strip from set to set
instead of every channel taking every set (section Release 1.1). A sweep
of channel 0 alone missed mutants in the other tile instances: in the
strip's whole sign-off of bd8ad5e, mutant 27 survived. It compares lane 13
of read group 3 of ``u_tile6``, pseudo-channel 0, with the first position
as if its next lane were 15 instead of 14. The sweep of Release 1.0, which
loaded every set into every channel, failed on it with 200 mismatches, in
a copy of the RTL with that change made by hand (run record "Release 1.0:
both levels signed off after closure"). The watchdog stops a run after
120,000 ``clk_core`` periods.

``FIGURE read_latency_cycles`` is the largest read latency of a run, from
the ``clk_core`` edge that captures half A on the TSV side to the
``clk_phy`` edge that loads it into the PHY output register, in
``clk_core`` periods rounded up. ``FIGURE cycles_per_100_bursts`` is taken
over 1600 cycles of the workload. For each pseudo-channel, the write
bursts that complete on the TSV side and the read bursts that complete on
the PHY side give the cycles per 100 bursts, and the slowest
pseudo-channel is printed.

The FIFO depth sweep copies the RTL into ``build/tb/depth_N``, sets
``FIFO_DEPTH`` to each depth from 3 to 6 in the copy of the tile's package,
and runs ``workload``, ``phase`` and ``slip`` there. It fails if the depth
cannot be set, a build fails, or any run does not end with ``BENCH PASS``.

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - finding
     - covered by
   * - R1
     - the depth sweep at depths 3 to 6 with ``workload`` and ``phase``
       (no slip counted), and ``slip`` (slips counted) at every depth
   * - R2
     - ``repair``, whose map sweep covers every channel, and the random
       two-failure maps of every other run
   * - R3
     - sign-off timing, the skew script and ``make strip-clock-structure``,
       outside the testbench
   * - R4
     - ``reset_core``, ``reset_phy`` and ``reset_cfg``
   * - R5
     - ``counters``
   * - R6
     - the depth sweep and the FIFO testbench, described below
   * - R7
     - the insertion script, outside the testbench
   * - R8
     - ``FIGURE read_latency_cycles`` of every run, at most 8, with the
       phases of ``phase``

The cases of the review's second reading are covered by ``phase`` and
``slip`` (slip rule, with the FIFO jitter check and its known miss), ``reset_core``, ``reset_phy`` and ``enable``
(``phy_ready``), ``reset_cfg`` and ``enable`` (maps-loaded bit),
``reset_core`` and ``reset_phy`` (torn bursts, and the 4-cycle pulse).

What is not checked
-------------------

The testbench may not look inside the design, so it cannot see the
synchronized FIFO pointers that R6 is about. A zero-delay simulation also
does not capture a pointer in transition. The FIFO testbench stands in for
that with a synchronizer that takes either the old or the new value of a
bit that changed near the edge, which is all a one-bit-per-step code can
show. A value held between the two, and a crossing slower than one period,
are left to the sign-off crossing check.

A map written while its channel is enabled is not tested, because software
clears ``MODE.ENABLE`` first. Counter saturation at ``0xFFFF`` needs 65,535
events and is not run. Scan chains are checked by a separate simulation.
The exact cycle at which a reset or a close takes effect is checked only
against the bounds above. The rise of ``phy_ready`` after a reset pin or a
``MODE`` write is checked against the earliest and latest edges of
Interface, section Resets.

The eight-cycle reset stretch in each clock is margin for a slow pointer
crossing, which a zero-delay simulation does not have. Its length is still
seen at the ports after every release of ``rst_core_n`` or ``rst_phy_n``.
A shorter stretch in ``clk_phy`` starts the write FIFO early and raises
``phy_ready`` before edge 20. A shorter stretch in ``clk_core`` leaves
``phy_ready`` at edge 20, because the write FIFO waits for the PHY side,
but it lets a TSV read captured in the first 12 ``clk_core`` edges reach the
PHY, which the scoreboard rejects. In the tile's mutant check of Release
1.0, the three stretch mutants were caught, one by ``reset_core`` and the
other two by the ``rst_phy_n`` releases of ``phase`` (run record "Release
1.0: both levels signed off after closure"). The tile's record run of
Release 1.1 caught 30 of 30 mutants and 20 of 20 control mutants (run
record "Release 1.1: the ECO that holds a closed channel's write lanes
low", section Record runs). The test command runs each level's mutants on
the configurations of Release 1.3 (section Test command).

Release 1.1
-----------

Release 1.1 added the checks below to the testbench, written from the
Interface, section Failed TSV lanes, and kept the eleven runs and their
names. From Release 1.2 the RTL and the testbench in ``rtl/`` and ``tb/``
hold the change of Release 1.1, and every run makes these checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it holds
   * - closed lanes, every run
     - The testbench keeps its own copy of each slice's ``MODE`` and maps,
       updated from each write on the edge that the slave took it plus
       ``4 + 2C`` edges, and from ``rst_cfg_n`` on the edge that it reaches
       slice ``C`` plus one. At every ``clk_core`` edge, the write lanes,
       valid and selects of a closed channel must be low from the second
       edge after its ``MODE`` clears until the second edge after it is
       set. On the last open edge and the first open edge, some lane of
       each pseudo-channel must be high, since the PHY drives random data
       in every cycle.
   * - failed and spare lanes, every run
     - every lane that the map of three edges before marks, or that
       carries no data lane, is low at every edge
   * - ``enable``
     - channels closed from reset while the PHY drives random commands and
       write data, with the other channels in traffic; channels 2 and 5
       closed in mid-traffic with pseudo-channel 0 writing back to back
       and pseudo-channel 1 idle, given maps that mark lanes while closed,
       and opened again with a write burst in the first ``phy_ready``
       cycle, which must arrive whole; a ``scan_en`` pulse every 23
       cycles between clock edges, during which every lane must be low,
       and after which every lane must be as before
   * - ``reset_cfg``
     - ``rst_cfg_n`` in mid-traffic on each round, with every lane low
       until the maps are written and the channels opened again
   * - ``reset_core``, ``reset_phy``
     - the second round keeps channel 3 closed through the reset, and an
       open channel's lanes must not all be low during the reset
   * - ``repair``
     - the map sweep takes two channels at a time while the others carry
       traffic, and the pair moves along the strip from round to round,
       so that every channel is swept in a shorter run

The ``enable`` run prints the edges that it saw. With the ``MODE`` write
that clears ``ENABLE`` taken at edge 1698, channel 2's register changes on
edge 1706, both pseudo-channels' lanes are last high after edge 1707, and
pseudo-channel 0's last valid half leaves on that edge. With the write that
sets it taken at edge 2392, the register changes on edge 2400 and the
lanes are first high after edge 2402. After ``rst_cfg_n`` falls before
edge 2216, channel 0's ``MODE`` clears on edge 2220 and channel 7's on 2227,
and their lanes are last high one edge later.

Each new check was seen to fail on a wrong design. On the RTL of
Release 1.0, all eleven runs fail at boot with ``ch0 pc0 write lanes ...
after clk_core edge 51, with the channel closed``. A copy whose port gate
took ``(enable || tsv_wr_valid) && !scan_en``, which opens one edge early,
fails the closed-lane check on the opening edge, and the same copy without
its ``scan_en`` term fails ``enable`` with ``write lanes ... with scan_en
high``. A copy whose lane registers take the enable one edge late fails
the closed-lane check on the closing edge. The failed-lane check, the
check that a reset leaves an open channel's lanes running and the check
that the first write arrives whole were not seen to fail, because each
wrong design stopped the run at 200 mismatches before them.

The bench does not model a ``MODE`` or map write that is still in flight
when ``rst_cfg_n`` falls, and no run makes one.

Software order
~~~~~~~~~~~~~~

Two cases that the Interface describes but does not forbid run in
``tests/software_order.sh``, which applies
``tests/software_order/hbm_strip_tb.patch`` to a copy of ``rtl/`` and
``tb/`` and runs two tests of the strip's bench. The test command runs it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - what it holds
   * - ``map_open``
     - four trials, one of them with ``phy_ready`` low, each writing a map
       that marks one more lane while the channel is open and in traffic.
       The marked lane must be low from the third ``clk_core`` edge after
       ``MAPk`` changes to the end of the run, may be high only after the
       change edge and the two edges that follow, and every lane must
       carry the PHY's half steered by one of the two maps there and by
       the new map after
   * - ``open_unmapped``
     - two channels, whose maps marked lanes before ``rst_cfg_n``, opened
       after it with the maps at their reset value. Every lane must be low
       after the edge on which ``MODE`` changes and the next, and carry the
       PHY's half on the all-ones maps from the second edge, the formerly
       marked lanes included. After the channel is closed, mapped and
       opened again, the marked lanes must stay low to the end

In the run of seed 12 on the sources of Release 1.1, which ``rtl/`` and
``tb/`` hold unchanged, ``MAPk`` changed ``4 + 2C`` edges after the slave
took the write, as ``MODE`` does, and a newly marked lane was high in one
of the two cycles before the third edge in each trial. In the trial with
``phy_ready`` low, seed 4 held the lane high in all three cycles from the
change edge, which is why the Interface counts three cycles. Between four
and five of the seven or eight lanes that the earlier maps had marked were
high on the second edge after the open. A copy whose steering takes the map
one edge late fails ``map_open`` with 9 mismatches
(``tests/faults/mark_one_edge_late.patch``), and a copy whose lane selects
hold while the channel is closed fails both tests
(``tests/faults/selects_hold_closed.patch``), though the bench's own
checks catch that one as well. The tests mark lanes in slot 0 with a
one-word map write only. Lanes that straddle two map words, a map that
clears a mark, and the read lanes are not covered, and no toggle in the
three-cycle window is required, since the Interface allows none.

Lane timing with delays
~~~~~~~~~~~~~~~~~~~~~~~

``make lane-timing-check`` (``tests/lane_timing.sh``) simulates the
routed tile with the delays of its extracted layout, so that a pulse on a
write lane at a close, an open or a ``scan_en`` edge would show. The router
writes one SDF a corner from the tile's final netlist and parasitics, and
the run of ``tests/lane_timing/lane_timing_tb.sv`` takes the slow corner at
its late values and the fast corner at its early values. The kit's RVT cell
models stand in for the LVT and SLVT cells of the same name, with the SDF
giving each cell its own delays. A run fails unless every cell, path and
timing check of the SDF is applied. Only the wires from the port buffers to
the output ports end outside the tile and stay out. On Release 1.1 these
were 693 wires of below 1 ps each.

Both clocks run at 941 ps, ideal at the tile's pins, with ``clk_phy``
0.30, 0.05 or 0.62 ns after ``clk_core`` (seeds 1 to 3). The PHY drives
random write data and valid in every cycle. Each run makes 96 closes and
opens of ``cfg_enable`` of 3 to 12 cycles, 64 shift windows with random
``scan_in``, 88 resets of ``rst_core_n``, ``rst_phy_n`` or both, and marks
two random lanes in each group of both write maps. Every lane must be low
from the second ``clk_core`` edge after ``cfg_enable`` falls to the second
edge after it rises, and while ``scan_en`` is high, and every marked lane
at all times. A lane that is high when its window opens may fall once
within that cycle. Any other transition, an unknown value or a high lane at
a clock edge is a fault.

On the routed tile of Release 1.1 the check printed these lines, and it
took 127 s in the build of ``make signoff`` at 8857b5d (run record
"Release 1.1: the ECO that holds a closed channel's write lanes low",
section In order from one clean checkout):

.. code-block:: text

   sdf: 38491 of 38491 cells (38490 instances with pins), 635307 of 635307 paths, 109314 of 110007 wires (693 to output ports), 521892 of 521892 checks
   lanes: 96 closes, 64 shifts, 88 resets, 21648 lane falls into a window, 288234 toggles while open
   LANE TIMING PASS: slow fast, 3 runs each, 31998 clk_core cycles, 18984 with every lane held, 30900 with the marked lanes held

``LANE_FAULT=shift_gate`` ties the ``scan_en`` pin of the gate in front of
``tsv_pc0_wr_lane[70]`` to the level that it has in function, so that the
lane follows its register in shift. ``LANE_FAULT=hold_gate`` ties the
enable pin of the gate in front of the data pins of two lane registers
(those of ``tsv_pc0_wr_lane[70]`` and ``tsv_pc1_wr_lane[100]``) to its
level with the channel open. ``tests/lane_timing/lane_fault.py`` finds each
gate by tracing back from the lane port through buffers and inverters, and
stops if the gate does not take ``scan_en`` or the enable register as
expected. The faulty copy must differ from the netlist in exactly the tied
pins. A fault run takes the slow corner and seed 1 only, and it must fail.

Timing checks of the cells are reported, not judged, except on the lane
registers, the enable register and the map registers, where none may fail.
The simulator prints each run's count on its ``[tchk]`` line. Every run
passes ``+events``, so that the testbench prints each edge of ``scan_en``
and the resets, and ``tests/lane_timing/check_classes.py`` sorts each
violation, in this order, as one on the lane, enable or map registers
(which fails the run), at the first stage of a synchronizer, in shift
(from the rise of ``scan_en`` to three cycles after its fall), in reset
(from the fall of a reset pin to 15 cycles after its release, and from the
start of the run), or elsewhere, and prints the count of each. ``scan_en``
is switched at the functional clock here, while the constraints time shift
at 10 ns. On the routed tile of 17d5be3 (the layout of Releases 1.3 and
1.4), the six runs gave:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - run
     - violations
     - where
   * - SS, seed 1
     - 616 on 12 instances
     - all in shift, on the read FIFOs' reader registers
   * - SS, seed 2
     - none
     -
   * - SS, seed 3
     - 11,005 on 1,064 instances
     - all in shift, 9,874 of them on the write FIFOs
   * - FF, seed 1
     - none
     -
   * - FF, seed 2
     - 5,688 on 13 instances
     - all at a synchronizer's first stage
   * - FF, seed 3
     - 26 on 4 instances
     - all in shift, on clock gates of the write FIFOs' entries

None fell on the lane, enable or map registers, or elsewhere. The run
does not judge what the open lanes carry, which the testbench does, nor
the path from ``MODE`` through the AXI slave, ``rst_cfg_n`` or a map
written while open. It has no on-chip variation, crosstalk or IR drop,
and the simulator's inertial delays filter a pulse shorter than a cell's
delay, as the cell would.

Checks outside the testbench
----------------------------

These scripts check what the testbench cannot reach. Each prints one line
per item and a verdict, and exits with a non-zero code on a failure, a
failed build or a missing input. Those that build or simulate work in
``build/verify/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - check
   * - ``tests/fifo_jitter.sh``
     - the retiming FIFO alone, with ``tests/fifo/fifo_tb.sv`` and the
       synchronizer model ``tests/fifo/sync_bit_jitter.sv``
   * - ``tests/four_state.sh``
     - control outputs of ``hbm_strip`` in the four-state simulator, through
       ``make four-state``, with ``tests/four_state_tb.sv``
   * - ``tests/axil_reset.sh``
     - the AXI4-Lite slave behind the top's ``rst_cfg_n`` synchronizer and
       divider, through ``make axil-reset``, with ``tests/axil_reset_tb.sv``.
       In 64 resets at random points of the cycle, ``awready``, ``wready``
       and ``arready`` must be high before the pin falls, low in every
       cycle from the one that ends with the fifth ``clk_core`` edge after
       it until the release, and high again within 24 edges after it
   * - ``tests/scan_shift.py NETLIST TOP CHAINS``
     - a shift through every scan chain of a stitched netlist, and with
       ``--macro`` through every instance of a macro
   * - ``tests/lane_timing.sh``
     - the write lanes of the routed tile in a simulation with the delays
       of its layout, through ``make lane-timing-check`` (section Lane
       timing with delays)
   * - ``tests/layout_counts.py NETLIST``
     - the cells of a final netlist by kind (hold buffers, port buffers,
       clock cells, others, taps and fill), against ``--hold-max`` for the
       hold buffers and ``--cells-max`` for the placed cells, with
       ``--cells-listed`` for a listed miss of that bar
   * - ``tests/compare_layouts.py OLD NEW``
     - the outline, pins, pin order on each edge and power grid of two
       layouts' DEFs, and with ``--blocks`` the tile placement and the
       channels between the tiles

``tests/hold_classes.tcl`` and ``tests/power_groups.tcl`` are analysis
scripts for OpenSTA. The first sorts each hold buffer of a routed tile by
the end that it serves (scan link, PHY and TSV input, synchronizer stage,
other) and gives each end's hold slack without its buffers, at the fast
corner in both modes. The second splits a level's workload power from its
sign-off run into hold buffers, port buffers, clock tree, registers and
other logic, and fails unless the groups add up to sign-off's figure
within 1%. The Specification, section Release 1.2, gives their figures
for Release 1.1.

Own checks
~~~~~~~~~~

``make signoff`` runs the record runs of both levels and then
``make own-checks`` on the same build, in this order:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - holds
   * - ``make tile-clock-report``, ``make strip-clock-report``,
       ``make strip-clock-structure``
     - insertion and skew in the tile and across the hierarchy
       (Integration, section Clocks)
   * - ``tests/fifo_jitter.sh``, ``tests/four_state.sh``,
       ``tests/depth_sweep.sh``
     - the FIFO testbench, the four-state check and the FIFO depth sweep
   * - ``make tile-scan-shift``, ``make strip-scan-shift``
     - every scan chain, with every TSV write lane low in each shift
       cycle (section Scan shift)
   * - ``make lane-timing-check``
     - no pulse on a write lane with the routed delays
   * - ``tests/vt_share.py``, both final netlists
     - the SLVT share (Specification, section Threshold voltage)
   * - ``tests/layout_counts.py``, the tile's final netlist
     - at most 3,843 hold buffers
   * - ``tests/ir_per_tile.py``
     - the drop at each tile instance (Integration, section Placement and
       bumps)
   * - ``make flat-timing``
     - setup and hold at SS and FF with every tile instance's netlist and
       parasitics under the strip's
   * - ``tests/layout_counts.py``, the strip's final netlist
     - at most 20,000 placed cells, a listed miss at up to 26,248

A check that fails stops ``make own-checks`` with an error, and a run in
which every check passes ends with ``OWN CHECKS PASS``. Two checks hold a
listed miss of the README's Open points, print it as ``KNOWN MISS`` with
its figure, and pass: the FIFO jitter check's one-slot slip (section FIFO
testbench) and the strip's placed cells. The strip's bar of 20,000 placed
cells cannot be met with a buffer at every port (Specification, section
Release 1.2), and the layouts of Releases 1.2 to 1.4 miss it. Its check
runs with ``--cells-listed 26248``, the count of Release 1.4. A count
above 20,000 and at most 26,248 is the known miss. A count of 20,000 or
less fails, since the list is then wrong, and so does a count above
26,248.
``tests/compare_layouts.py`` is not among the own checks. It compares the
layout of this build with another layout's DEF, such as one of Release
1.1, whose outline, pins, pin order, tile placement, channels and power
grid Releases 1.2 and 1.4 keep (Release 1.3 moved 118 of the strip's
west-edge pins). The strip's floorplan stage checks the west edge itself:
it stops if a west port has no location in ``flow/hbm_strip/west_pins.tcl``,
if the list names a port that the netlist lacks, if a location is off its
layer's tracks or outside the edge's band, or if a pin lands off its
location.

Test command
~~~~~~~~~~~~

The test command (``make check``, ``tests/run_checks.py``) shares the
machine's 15 cores among its checks. It runs each level's mutants apart
from its bench and coverage, on the configurations of Release 1.3, then
the tile's placement, the strip's synthesis, the tile's views, the tile's
equivalence check, the early sign-off runs of both levels, the FIFO
jitter, four-state, AXI4-Lite reset and software-order checks, and the
tile's floorplan check. It ends with the number of checks passed and failed.

FIFO testbench
~~~~~~~~~~~~~~

Two FIFOs of 16 data bits, one with ``ALIGN_FIRST`` set, sit between a
write clock and a read clock of 941 ps. The read clock rises a set phase
after the write clock. The synchronizer model replaces ``sync_bit``, and its
first stage takes the old value at random when its input changed less than
150 ps before the edge, so at phases from 1 to 149 ps the reader sees the
write pointer one cycle late about once in every four cycles. The writer
sends a sequence number every cycle. The testbench checks order, that no
cycle is skipped once the reader runs, that the latency is constant from
each reset, that no slip is reported, and that the aligned copy starts on a
first half. It then stops the write clock and the read clock for four
cycles each, expects a slip for each stop and none in the 500 cycles
after, and ends with a reset in traffic. The script builds it with
Verilator at depths 3, 4 and 6 and runs phases of 0, 1, 40, 75, 110, 149,
300, 470, 700 and 940 ps with seeds 1 to 3. Each line reports the read
cycles in which the synchronized pointer differed from the expected one,
which the slip rule must let pass.

At each depth the script also runs the one-slot slip of Interface, section
FIFO slips, at a phase of 75 ps as ``+case=slot_slip``, and its twin
without a slip as ``+case=slot_jitter``. Both force the resolution of the
synchronizer model's first stage. The twin must pass. While ``slot_slip``
is listed in ``KNOWN_MISSES`` (the default), the reader traces of the two
runs must be equal and the slip run must fail on the unreported slip alone.
It is then printed as a known miss and does not fail the check, but a
listed run that passes does. With ``KNOWN_MISSES`` empty the slip run must
pass.

Four-state check
~~~~~~~~~~~~~~~~

The testbench holds all three resets for 20 cycles, releases them, and
drives random known values on the PHY and TSV inputs of the channels,
which stay closed. From 40 cycles after the release it checks at every
edge of both clocks, for 256 cycles, that no valid, first, ready, select,
TSV command, ``cfg_phase``, AXI4-Lite handshake or response, or
``scan_out`` is X or Z, and at the end that the TSV commands are zero. The
clock gate is the kit's cell model, read from the platform at run time.

Scan shift
~~~~~~~~~~

The script builds a testbench around the netlist with the kit's cell
models. Low and super-low threshold cells take the model of the regular
cell under their names, and cells without pins (taps, fill) become
empty modules. Each flop output is given 10 ps of delay, because in the
zero-delay clock tree a flop further down the tree could otherwise take
its neighbour's new value. Only the cells that the chains depend on are
simulated. These are the fan-in of every listed flop's ``SI``, ``SE`` and
``CLK`` and of each ``scan_out``, which holds the buffers and inverters of
the scan paths, the clock tree and the clock gates. A flop's ``D`` and a
clock gate's ``ENA`` are left floating. The models ignore them while
``SE`` is high, and a flop whose ``SE`` is low or unknown takes an unknown
bit and fails the check.

With ``scan_en`` high it shifts a random pattern into every chain at once
and checks that each ``scan_out`` shows it after exactly the chain's
length, and after the last shift that each flop of the chain list holds
the bit meant for it. A reordered chain then fails as well as a broken one.
Because a scan flop has only ``QN``, the expected value of each flop counts
one inversion per flop and per inverter on the scan path. The chain list is
the one that stitching writes beside the netlist (``scan_chains.txt``).
For the tile::

    python3 tests/scan_shift.py build/hbm_tile/place/hbm_tile.v hbm_tile \
        build/hbm_tile/place/scan_chains.txt --work build/verify/scan_tile_place

``make tile-scan-shift`` runs it on the tile's final netlist
(``build/hbm_tile/final/hbm_tile.v``) with ``--low-in-shift`` on every
write lane, and works in ``build/verify/scan_tile``.

The strip's list holds only the strip's chains 4 and 5. Chains 0 to 3 run from
the strip's ``scan_in`` through the chain of the same index in ``u_tile0``
to ``u_tile7``, then through one plain return flop each
(``scan_return_core`` for chains 0 and 1, ``scan_return_phy`` for 2 and 3)
to ``scan_out``. With ``--macro hbm_tile=NETLIST,CHAINS`` the tile's
netlist is simulated in every instance, and each tile chain that the
strip's list does not hold is followed through the instances in the order
of their names. The link into each instance is walked back through the
strip's buffers, inverters and flops, and the check fails if it does not
start at the previous instance's ``scan_out`` of the same chain, or at the
strip's ``scan_in`` for ``u_tile0``. The flops and inverters of the links
count in the chain, so chains 0 and 1 are 8 x 3,441 + 1 = 27,529 flops
long, and chains 2 and 3 are 8 x 2,760 + 1 = 22,081.

A serial shift through 27,529 flops takes 27,785 cycles, and the serial
runs of the strip in the table below took 93 to 99 minutes with four
simulations at once. The strip's target therefore uses ``--load``, in which
every listed flop takes a random bit at the first rising edge through its
forced scan input (``D`` for a return flop). The forces are released before the
next edge, and the chains then shift a random pattern for 256 cycles. Each
``scan_out`` must
show the loaded bits of its last 256 flops in order, and every flop must
end with the bit loaded 256 places up its chain, or with a pattern bit in
the first 256 places. Every scan connection carries 256 bits, and a flop
fed from the wrong place leaves about half of the 256 flops behind it
wrong. ``--jobs 4`` simulates four groups of chains of about equal length
at once, each with only the cones of its flops. The strip is checked
with::

    make strip-scan-shift

which runs the script on ``build/hbm_strip/final/hbm_strip.v`` with
``--macro hbm_tile=build/hbm_tile/final/hbm_tile.v,build/hbm_tile/place/scan_chains.txt``,
``--load``, ``--jobs 4`` and ``--low-in-shift`` on every write lane, and
works in ``build/verify/scan_strip``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 20 8 8

   * - run
     - flops per chain
     - cycles
     - cells simulated
     - time
     - result
   * - tile, serial, final netlist of the tile run (c67798b)
     - 3,441 (chains 0 and 1), 2,760 (2 and 3)
     - 3,697
     - 20,294 of 38,892
     - 377 s
     - pass
   * - ``make strip-scan-shift``, final netlists of the strip run (31124ff)
       and the tile run (c67798b)
     - 27,529 (chains 0 and 1), 22,081 (2 and 3), 856 (4), 2,279 (5)
     - 1 load, 256 shifts
     - strip 134 to 2,948 of 38,213, tile 5,128 to 5,443 of 38,892, per
       group
     - 137 s
     - pass
   * - strip, serial, ``--jobs 4``, same netlists
     - as above
     - 27,785
     - as above
     - 5,554 s
     - pass
   * - tile, serial, final netlist of the signed-off build of 29a8002
     - 3,441 (chains 0 and 1), 2,760 (2 and 3)
     - 3,697
     - 20,294 of 38,892
     - 311 s
     - pass
   * - ``make strip-scan-shift``, final netlists of the signed-off build
       of 29a8002
     - 27,529 (chains 0 and 1), 22,081 (2 and 3), 856 (4), 2,279 (5)
     - 1 load, 256 shifts
     - per group, as above
     - 106 s
     - pass
   * - tile, serial, final netlist of the release build of Release 1.0
     - 3,441 (chains 0 and 1), 2,760 (2 and 3)
     - 3,697
     - 19,795 of 39,584
     - 463 s
     - pass
   * - ``make strip-scan-shift SCAN_JOBS=2``, final netlists of the
       release build of Release 1.0
     - 27,529 (chains 0 and 1), 22,081 (2 and 3), 856 (4), 2,279 (5)
     - 1 load, 256 shifts
     - strip 1,307 and 3,030 of 28,740, tile 9,708 and 10,354 of 39,584,
       per group of chains
     - 284 s
     - pass
   * - strip, serial, ``--jobs 4``, final netlists of the release build
       of Release 1.0
     - 27,529 (chains 0 and 1), 22,081 (2 and 3), 856 (4), 2,279 (5)
     - 27,785
     - strip 101 to 2,997 of 28,740, tile 4,974 to 5,357 of 39,584, per
       group of chains
     - 5,685 s
     - pass

   * - ``make eco-tile-scan-shift`` of Release 1.1, serial, final netlist
       of the ECO, with ``--low-in-shift`` on every write lane
     - 3,441 (chains 0 and 1), 2,760 (2 and 3)
     - 3,697
     - 20,731 of 40,239
     - 386 s
     - pass, 304 lanes low in every cycle
   * - ``make eco-strip-scan-shift`` of Release 1.1, the strip's final
       netlist with the ECO tile in every instance, with ``--low-in-shift``
     - 27,529 (chains 0 and 1), 22,081 (2 and 3), 856 (4), 2,279 (5)
     - 1 load, 256 shifts
     - strip 1,276 to 2,997 of 28,740, tile 5,001 to 5,745 of 40,239, per
       group of chains
     - 133 s
     - pass, 2,432 lanes low in every cycle
   * - strip, serial, ``--jobs 4``, ``--low-in-shift``, the netlists of
       the Release 1.1 working build
     - 27,529 (chains 0 and 1), 22,081 (2 and 3), 856 (4), 2,279 (5)
     - 27,785
     - strip 1,276 to 2,997 of 28,740, tile 5,001 to 5,745 of 40,239, per
       group of chains
     - 5,908 s
     - pass, 2,432 lanes low in every cycle
   * - ``make tile-scan-shift``, serial, final netlist of Release 1.2, with
       ``--low-in-shift`` on every write lane
     - 3,441 (chains 0 and 1), 2,760 (2 and 3)
     - 3,697
     - 16,109 of 33,593
     - 241 s
     - pass, 304 lanes low through all 3,697 edges
   * - ``make strip-scan-shift``, final netlists of Release 1.2, with
       ``--low-in-shift``
     - 27,529 (chains 0 and 1), 22,081 (2 and 3), 856 (4), 2,279 (5)
     - 1 load, 256 shifts
     - strip 1,214 to 2,826 of 28,274, tile 3,764 to 4,692 of 33,593, per group of chains
     - 89 s
     - pass, 2,432 lanes low through all 257 edges

``--low-in-shift PORT ...`` names output ports, as patterns in which only
``*`` and ``?`` are wild, that must be low in every cycle while
``scan_en`` is high, the load and the extra cycles included. A pattern
that matches no output port fails the run before it starts. On the
netlists of Release 1.0 the tile's serial run failed with
``tsv_pc0_wr_lane[0] is x in cycle 0``, every one of the 304 lanes being
unknown or high in some cycle, and the strip's ``--load`` run with all
2,432 lanes high. A copy of the ECO netlist of Release 1.1 with
``tsv_pc1_wr_lane[77]`` left ungated failed on that lane at the tile and on
8 lanes at the strip.

Before the cut to the cones the script simulated every cell, and the
serial run on the same tile netlist took 720 s
(``build/verify/scan_tile_final.out``).

Deliberate faults
~~~~~~~~~~~~~~~~~

Each check has been seen to fail on a broken input. The faults are applied
to copies in ``build/verify/``, not to ``rtl/`` or to a build result.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - fault
     - run
     - failure
   * - ``tests/faults/slip_single_cycle.patch``: a slip on a single
       differing cycle
     - ``tests/fifo_jitter.sh --fault slip_single_cycle``
     - false slips at every phase from 1 to 149 ps
   * - ``tests/faults/bvalid_no_reset.patch``: ``s_axil_bvalid`` without
       reset
     - ``tests/four_state.sh --fault bvalid_no_reset``
     - ``s_axil_bvalid`` unknown
   * - ``tests/faults/ready_late_in_reset.patch``: ``awready`` without the
       input of the slave's reset register
     - ``tests/axil_reset.sh --fault ready_late_in_reset``
     - ``awready`` high in the cycle that ends with the fifth edge in each
       of the 64 resets, and the assertion ``ready_low_in_reset`` fails
   * - ``tests/faults/swap_scan_inputs.py``: two scan inputs of chain 1
       swapped in a copy of the netlist
     - ``tests/scan_shift.py`` on the copy
     - chain 1 shows the pattern early, and its flops hold the wrong bits
   * - ``tests/faults/swap_tile_links.py``: chain 1 passes ``u_tile3``
       before ``u_tile2`` in a copy of the strip's netlist
     - ``tests/scan_shift.py --load`` on the copy, as in
       ``make strip-scan-shift``
     - the three links into ``u_tile2`` to ``u_tile4`` start at the wrong
       tile, ``scan_out[1]`` is right, and 384 of 27,529 flops of chain 1
       hold the wrong bit
   * - ``tests/faults/swap_scan_inputs.py`` on a copy of the tile's final
       netlist
     - ``tests/scan_shift.py --load`` on the strip with the copy as the
       tile
     - ``scan_out[1]`` is right, and 1,400 of 27,529 flops of chain 1 hold
       the wrong bit
   * - ``flow/hbm_strip/west_pins.tcl`` in a copy of ``flow/`` without
       ``cfg_phase``, with a port ``bogus_port`` added, with the first
       location moved from 6.636 to 6.600 um, and with it moved to 4.716
       um (on a track, below the band)
     - the strip's floorplan stage on the copy, with the netlist and tile
       views of a Release 1.3 build
     - each stops the stage with its own message: no location for
       ``cfg_phase``, ``bogus_port`` not a west port, ``s_axil_rdata[10]``
       off the M4 tracks, and outside 6.54 to 155.79 um. The check that a
       pin lands on its location has not been seen to fail, since the
       placer put every pin where it was asked
   * - the strip's listed miss given as 26,247 placed cells, one below
       the count, and the bar raised to 30,000 with the miss listed at
       30,001
     - ``tests/layout_counts.py --cells-max 20000 --cells-listed 26247``
       and ``--cells-max 30000 --cells-listed 30001`` on the strip's
       final netlist of 17d5be3 (26,248 placed cells)
     - the first fails as above the listed miss, the second as a listed
       miss that meets its bar. With ``--cells-listed 26248`` the count
       is a known miss and the check passes
   * - a violation on a lane register (``u_write_steering``) added to the
       report of SS seed 1, the run's ``+events`` lines taken out, the
       report's header changed, and one event's ``scan_en`` made ``X``
     - ``tests/lane_timing/check_classes.py`` on each copy, with the
       report and log of the routed tile of 17d5be3
     - each fails: on the lane registers, no ``+events`` lines, unexpected
       header, unparsed event line. A violation added at 30 ns, after the
       first reset's window, is counted elsewhere
   * - ``tests/faults/move_pin.py``: one pin moved along its edge in a
       copy of a level's DEF
     - ``tests/compare_layouts.py`` with the copy as the new layout
     - a move of one track fails the check at both levels
   * - ``LANE_FAULT=shift_gate``: the ``scan_en`` pin of the gate in front
       of one lane port tied to its level in function
     - ``make lane-timing-check LANE_FAULT=shift_gate``
     - on the layout of ea0be21, 397 faults at SS seed 1, all on
       ``tsv_pc0_wr_lane[70]`` in shift (high at the ``clk_core`` edge)
   * - ``LANE_FAULT=hold_gate``: the enable pin of the gate in front of two
       lane registers tied to its level with the channel open
     - ``make lane-timing-check LANE_FAULT=hold_gate``
     - on the layout of ea0be21, 5,426 faults at SS seed 1, first on
       ``tsv_pc1_wr_lane[100]`` high while the channel is closed
