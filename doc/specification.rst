Specification
=============

``hbm_strip`` is the channel interface between the PHY and the TSV field of
an HBM base die. It serves eight of the die's sixteen channels and is placed
twice on the die. Each channel is served by one instance of the hardened
tile ``hbm_tile``, and the eight tiles sit in one row under the top logic,
which holds the AXI4-Lite registers, the configuration clock divider and the
distribution of clocks, resets and scan. The process is ASAP7 and the main
clock runs at 1.0625 GHz. All storage is in flip-flops, and there are no
macros.

Ports, data layout, command words, registers and the effect of each reset
are given in the Interface document.

Levels
------

=============  =========  =============  ===============================================
level          instances  planned cells  contents
=============  =========  =============  ===============================================
``hbm_tile``   8          25,000 each    one channel of two pseudo-channels (pc0, pc1)
``hbm_strip``  1          12,000 own     registers, clock divider, resets, scan links
=============  =========  =============  ===============================================

The top also holds one buffer for each PHY and TSV port of each tile. These
8 x (627 + 698) = 10,600 buffers are added in layout and are counted beside
the top's logic.

Clocks and modes
----------------

============  ===========  =====================================  =============================================
clock         period (ps)  source                                 relation
============  ===========  =====================================  =============================================
``clk_core``  941.176      port at the southwest corner           main clock
``clk_phy``   941.176      port at the southwest corner           same frequency, unknown phase, asynchronous
``clk_cfg``   1882.353     clock gates at the ``clk_core`` taps   generated from ``clk_core``, synchronous to it
============  ===========  =====================================  =============================================

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5%
OCV, 28 ps of setup uncertainty and 8 ps of hold uncertainty on all clocks.

=========  ===========  ======================  ==========================================
mode       ``scan_en``  clocks                  clock gates
=========  ===========  ======================  ==========================================
``func``   0            as above                functional enables
``shift``  1            every clock at 10 ns    open through the test enable (``scan_en``)
=========  ===========  ======================  ==========================================

``scan_en`` opens the divider's gates like the others, and ``clk_cfg``
then equals ``clk_core`` during shift.

``clk_core`` and ``clk_phy`` meet only inside the tile, in the retiming
FIFOs and in the event synchronizers. Each control signal crosses through
a two-flop synchronizer, and FIFO data is read only after the pointer of
its slot has crossed. Each crossing is bounded by a maximum delay of one
``clk_core`` period, and so are the asynchronous reset pins. Paths between
``clk_cfg`` and ``clk_core`` are synchronous and are timed in one
``clk_core`` cycle, which is the tightest relation between the two clocks.
No multicycle path is used.

The strip's port delays are those of the specification.

===============  ============  ===============================================
ports            clock         input and output delay
===============  ============  ===============================================
``phy_``         ``clk_phy``   376 ps
``tsv_``         ``clk_core``  423 ps
``s_axil_``      ``clk_cfg``   941 ps
other ports      their clock   half the period in ``func``, 30% in ``shift``
===============  ============  ===============================================

Configuration clock and ``cfg_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider at the west end is a phase register on ``clk_core`` that
toggles every cycle. It enables the ``clk_cfg`` clock gate of the AXI4-Lite
slave, and a second register beside it drives ``cfg_phase``. Each channel
slice keeps a copy of the phase, registered from its western neighbour's
copy and inverted. The copy therefore equals the divider's phase in each
cycle in which the slice is out of reset, and an assertion checks this.
The slice drives its ``clk_cfg`` gate and its counter clears from the copy,
which keeps each enable path within one slice (about 80 um) instead of
running up to 550 um from the divider. Each gate passes every second
``clk_core`` pulse.

While the configuration reset is active the gates are held open, and
``clk_cfg`` runs at the ``clk_core`` rate so that the configuration flops
receive clock edges for their synchronous reset. The divider's phase and
``cfg_phase`` are held low in reset.

A signal launched on ``clk_cfg`` stays valid for two ``clk_core`` cycles.
Each strobe from ``clk_cfg`` logic into ``clk_core`` logic (a counter
clear, a read snapshot, a map load) is therefore qualified by the divider
phase, and acts on one ``clk_core`` edge, the one that coincides with a
``clk_cfg`` edge.

A master outside the strip sees only ``clk_core``. The top exports the
phase as ``cfg_phase``, a ``clk_core`` register output that is high in the
``clk_core`` cycle that ends with a ``clk_cfg`` rising edge.

Tile
----

Pipeline
~~~~~~~~

Each pseudo-channel has a separate copy of the pipeline. The PHY delivers 36
lanes (32 DQ, 4 ECC) deserialized 1:4, so a ``clk_phy`` cycle carries a
144-bit half burst and a BL8 burst is two consecutive halves. The TSV side
carries the same 144 bits a cycle in burst order, steered onto 152 lanes.

Write direction, PHY to TSV:

#. The PHY input registers (``clk_phy``) take the write half, its valid bit
   and the channel's command words.
#. Command decode (``clk_phy``) checks parity, decodes each word and splits
   it by pseudo-channel.
#. The write retiming FIFO carries, in each two-cycle slot, both write
   halves and both cycles' command fields, each with its valid bit, and the
   parity error flag.
#. On the core side the stack ID is decoded to die selects, the write
   gearbox reorders the half to beat-major, the write steering shifts each
   group past its failed TSVs, and the TSV write registers drive 152 lanes
   and the command lanes.

Read direction, TSV to PHY:

#. The TSV capture registers (``clk_core``) take 152 lanes, the read strobe
   and the first-half marker.
#. Read steering, a three-input mux per lane, feeds the steered register
   (144 bits, valid and first) in the next cycle.
#. The read gearbox, which is wiring only, feeds the write port of the read
   retiming FIFO in the cycle after.
#. The PHY side reads the FIFO into the PHY output registers (``clk_phy``).

Read latency is counted from the ``clk_core`` edge that loads half A into
the TSV capture register (C0) to the ``clk_phy`` edge that loads it into the
PHY output register.

==========  =====================================================================
edge        event
==========  =====================================================================
C0          capture register holds half A
C1          steered register holds half A, capture register holds half B
C2          half A is written into the FIFO slot
C3          half B is written, and the write pointer advances
P1          first synchronizer stage, at the first ``clk_phy`` edge after C3
P1 + 1      second synchronizer stage, the slot is visible to the reader
P1 + 2      PHY output register holds half A
==========  =====================================================================

P1 comes at most one cycle after C3 when the pointer crossing is fast, which
gives at most 6 cycles. When the crossing takes its full bound of one
period, P1 can come up to two cycles after C3, and the latency is at most
7 cycles. The requirement is 8. Half B follows one cycle behind half A, so
its latency from its capture is the same. When half A falls in the second
half of a slot, the pointer advances at C2 and the reader takes half A one
cycle after the start of its slot, which gives the same bound. The
steering, gearbox and FIFO write stay in the two cycles shown and are not
split further. In tile-level simulation the latency is 5.0 to 5.86
``clk_core`` periods.

Retiming FIFOs
~~~~~~~~~~~~~~

Because both clocks have the same frequency, each FIFO is free-running. The
writer fills one slot every two cycles whether or not the slot holds valid
data, and the reader, once started, empties one slot every two cycles. The
cycle spacing of halves and commands is therefore kept through the FIFO,
and the latency from each reset is fixed. Throughput does not depend on
the depth.

The depth is ``FIFO_DEPTH`` slots, set to 6 in the tile's package. Depths
from 3 to 6 are accepted, and the depth is the design's sizing parameter
(see Cells). Storage is clock-gated per half slot behind the clock-gate
wrapper.

Slot pointers count in a Johnson code of ``FIFO_DEPTH`` bits, which steps
through 2 x ``FIFO_DEPTH`` states with one bit changing per step, the wrap
included. A binary-reflected Gray code over the same number of states
changes several bits at the wrap when 2 x ``FIFO_DEPTH`` is not a power of
two (for depth 3, 111 to 000), and a synchronizer could then capture a code
that never existed.

The reader starts when the synchronized write pointer first shows a
complete slot, and from then on reads one slot every two cycles without
looking at the pointers for data. Its steps therefore fall on the same
cycle of the slot as the synchronized write pointer's. It latches the
pointer distance that it sees at start, held as the write pointer expected
at its read pointer, and compares the synchronized write pointer with it in
each cycle. A slip is reported on ``cfg_err_wr_slip`` or
``cfg_err_rd_slip`` when the two differ in two consecutive reader cycles.
The reader then latches the distance of the second differing cycle. The
read FIFO's slip is raised in ``clk_phy`` and passes an event synchronizer
into ``clk_core``. The events that a stopped clock reports are given in
Interface, section FIFO slips.

A stopped writer clock holds its pointer while the expected value runs on,
so the distance changes one slot at a time. A stopped reader clock makes
the synchronized pointer jump by all the slots of the stop at once. A
one-slot slip is missed only when the crossing lies within a cycle
of a synchronizer edge and the synchronizer's resolution moves by one cycle
together with the slip, because the distance then differs from the latched
value in every second cycle only, as with jitter. An assertion in the
reader checks that the synchronized pointer moves one step at each change,
or else that a slip is reported within three cycles.

An absolute test such as "within one slot of full" would fire on every slot
in normal traffic, because the synchronizer lag alone makes the FIFO look
nearly full to the writer and nearly empty to the reader.

Steering and repair maps
~~~~~~~~~~~~~~~~~~~~~~~~

Each 36-lane group has 38 TSV lanes, two of them spare. The group has a
repair map of two 6-bit failed-lane positions in each direction. The rules
are written with the two sorted into ``p_lo < p_hi``, where a position of
38 or more, or a repeat of the other, counts as 63 (no failure). The
packing of the 192 map bits is given in Interface, section Repair maps.

On writes, TSV lane ``j`` carries data lane ``j - k(j)`` with
``k(j) = [j >= p_lo] + [j >= p_hi]``. Failed lanes are driven low, and so
are lanes that would carry a data lane above 35. On reads, data lane ``i``
takes TSV lane ``i + k(i)`` with ``k(i) = [i >= p_lo] + [i + 1 >= p_hi]``.
The read rule is the inverse of the write rule, not the same rule. With
failures at 10 and 20 the lanes map as follows.

===========  ====================  =====
TSV lanes    carry                 k
===========  ====================  =====
0 to 9       data lanes 0 to 9     0
10           low (failed)
11 to 19     data lanes 10 to 18   1
20           low (failed)
21 to 37     data lanes 19 to 35   2
===========  ====================  =====

Data lane 19 is on TSV lane 21. Counting failures at or below 19, as the
write rule does for TSV lanes, would read it from the failed lane 20. The
reference model derives its read map by inverting its write map.

The tile does not sort the positions. With the stored positions ``a`` and
``b``, it counts ``k(j) = [j >= a] + [j >= b and b != a]`` on writes and
marks lane ``j`` failed when it equals either position. On reads it takes
``[i >= p_lo]`` as ``[i >= a or i >= b]`` and ``[i + 1 >= p_hi]`` as
``[i + 1 >= a and i + 1 >= b and b != a]``. A position of 38 or more lies
above all lanes, so only a repeat needs a separate test. An
exhaustive comparison over all 4,096 position pairs shows these forms equal
to the sorted rule.

The tile registers its ``cfg_`` inputs in ``clk_core`` and registers the
per-lane selects decoded from those flops. A lane's steering is then a mux
of three inputs with a registered select.

Gearbox
~~~~~~~

On the PHY ports a half is lane-major, with bit ``4 * lane + beat``. On the
TSV side it is beat-major. Group ``g`` carries beat ``g``, and data lane
``i`` of group ``g`` is PHY bit ``4 * i + g``. Both gearboxes are fixed
wiring. PHY lane ``i`` and TSV lane ``i`` of all four groups share one pin
column (see Tile outline), and the transposition stays within the column.

Command path
~~~~~~~~~~~~

Each ``clk_phy`` cycle carries at most one row and one column command for
the channel. The word formats are given in Interface, section Command
words. Decode checks even parity over the whole word, and routes
the word by its pseudo-channel bit. The fields cross the write FIFO in the
slot of their cycle, so each command leaves on the TSV side in the cycle
that matches its PHY cycle. There the 2-bit stack ID is decoded to four
one-hot die selects. A command field is zero whenever its select is zero,
which includes reset and a closed channel. The write lanes are not cleared
when write valid is low.

With ``MODE.PARITY_CHECK`` set, a word with odd parity is dropped and the
pseudo-channel that it names reports one ``cfg_err_parity`` event for the
cycle. The flag crosses the FIFO with the slot, and the event is raised on
``clk_core``. It is not gated by ``MODE.ENABLE``, which lets a word taken
just before a close still report its event. Words that arrive while
``phy_ready`` is low are dropped before the check.

Configuration
~~~~~~~~~~~~~

``MODE.ENABLE`` is the maps-loaded bit of a channel. The configuration reset
clears it, and software sets it after it has loaded the channel's maps.
While it is low the tile keeps its ports closed: the TSV selects and write
valid are low, read halves are discarded, and ``phy_ready`` is low. The
FIFOs keep running. A configuration reset returns the maps to "no failure"
and clears ``MODE.ENABLE``, so no half or command goes out with its valid
or select set until the maps are loaded again. The write lanes are not
cleared meanwhile, and a failed TSV can still toggle.

The tile registers ``cfg_enable`` on ``clk_core``. From the second
``clk_core`` edge after the register changes, the TSV write registers send
no select or valid, and the capture register drops read halves. Halves
captured before that edge still reach the PHY. The registered bit passes a
two-flop synchronizer into ``clk_phy`` ahead of the ``phy_ready`` register,
so ``phy_ready`` falls on the fourth ``clk_phy`` edge after the change, or
on the fifth when the synchronizer resolves late. This is within the five
cycles given in Interface, section Requests that meet, which also gives the
timing of a map change.

Resets
~~~~~~

The tile has ``rst_core_n`` and ``rst_phy_n``. Because ASAP7's scan flops
have no asynchronous reset, flops reset synchronously, and data registers
carry no reset. The effect of each reset alone, and what is lost in flight, is
given in Interface, section Resets.

Each reset pin is synchronized separately into both clocks, through
synchronizers of equal depth, and each synchronized copy is stretched to at
least eight cycles of its clock after the pin rises. A short pulse then
still holds both sides long enough for the write pointer's reset value to
pass the reader's synchronizer before either side restarts, because eight
cycles exceed the two synchronizer stages, the one-period crossing bound and
a two-cycle slot together. A pin must stay low for at least four
``clk_core`` cycles, so that both clocks sample it.

A retiming FIFO is held in reset while either pin's synchronized copy is
active in its clock, and both sides of it therefore enter and leave reset
nearly together. The reader clears its output flags in reset. After reset it
starts from the synchronized write pointer, not from slot 0, so it does
not trail a running writer by extra cycles, and it starts only once the
writer has completed a slot.

A reset in mid-traffic can leave half B of a burst at the head of the read
FIFO. The first-half marker travels with each half from ``tsv_pcN_rd_first``
to ``phy_pcN_rd_first``, and after a reset the PHY side discards halves
until the first half marked first. No burst is then delivered from the
wrong pair of halves. Only a reset re-arms this discard. Closing and reopening
the channel does not, and a burst cut by a close can deliver a lone half.
``phy_pcN_rd_first`` is low whenever ``phy_pcN_rd_valid`` is low.

The PHY port cannot refuse a transfer. The tile therefore drives
``phy_ready``, which is high only while both FIFOs of both pseudo-channels
run and ``MODE.ENABLE`` is set, and the PHY starts commands and write data
only while it is high. It therefore sends no command that the tile would
drop. The ``phy_ready`` register also takes the inputs of the register that
merges both pins in ``clk_phy``, so it falls on the edge on which the PHY
side enters reset and is low in every cycle in which that side is in
reset.

Top
---

=================================================  ===============================  =========================================
unit                                               clock                            place
=================================================  ===============================  =========================================
AXI4-Lite slave                                    ``clk_cfg``                      west end, at the south band
register bus                                       ``clk_cfg``                      south band
channel registers x 8                              ``clk_cfg``, counters            south band, below each tile's west edge
                                                   ``clk_core``
divider phase register, ``cfg_phase``              ``clk_core``                     southwest corner
phase copy and reset stages x 8                    ``clk_core``                     south band, in each channel slice
``clk_cfg`` clock gates x 9                        ``clk_core``                     at the trunk taps
reset synchronizers, scan links, port buffers      each clock                       bands
=================================================  ===============================  =========================================

Each channel slice holds ``MODE``, ``MAP0`` to ``MAP5`` and the error
counters, and drives its tile's ``cfg_`` inputs straight from these
registers.

Register access
~~~~~~~~~~~~~~~

The AXI4-Lite slave holds one write and one read. It sends them onto the
register bus in the order of their address handshakes, the write first when
both come in the same cycle, so a read whose ``AR`` follows a pending
``AW`` waits for that write's ``W``. ``awready`` and ``wready`` stay low
from their handshake until the ``B`` handshake, and ``arready`` until the
``R`` handshake.

The register bus is folded and has a fixed latency. A request runs east
through one stage in each of the eight slices, turns at the east end and
returns west through the same slices. A slice acts on a write as the
request enters its stage, and a read picks up its data there on the way
east. An access that does not wait for a write therefore answers 18
``clk_cfg`` cycles after its handshake (for a write, the later of ``AW``
and ``W``). These are one cycle
to send, eight stages each way and one for the response register.
Unmapped accesses travel the bus as well, which keeps the answers in order,
and the slave answers them with SLVERR and read data 0.

Error counters
~~~~~~~~~~~~~~

Error counters count on ``clk_core``. The slice registers each tile event
once before counting it, so a count lands one edge after the tile's pulse
and each one-cycle event is counted once. A clear is qualified by the
slice's phase copy and acts on the one ``clk_core`` edge that coincides
with a ``clk_cfg`` edge, and an event counted on that edge leaves a count
of 1. A read samples the counter on a ``clk_cfg`` edge and includes every
event counted before that edge.

Reset distribution
~~~~~~~~~~~~~~~~~~

The top synchronizes ``rst_cfg_n`` and ``rst_core_n`` into ``clk_core``
with the same stretch as the tile. The synchronized configuration reset can
rise between two ``clk_cfg`` edges, so the AXI4-Lite slave takes it through
a register of its own on ``clk_cfg``. Its ready registers take that
register's input as well, so they fall on the edge on which the slave
enters reset. It passes ``rst_core_n`` and
``rst_phy_n`` to the tiles unchanged, because each tile synchronizes both
pins itself. The synchronized configuration and core resets each pass one
register per slice, beside the phase copy, so slice ``C`` enters and
leaves reset ``C + 1`` ``clk_core`` cycles after the west end. A slice
thus leaves reset in the first cycle in which its phase copy is valid. The
bus is cleared only when the slave and all eight slices are in reset at
the same time, which needs a synchronized reset longer than nine
``clk_core`` cycles. The eight-cycle stretch after the synchronizer
provides this.

Scan
----

The design is fully scanned. Each tile has four chains, two per clock, and
the top links them from tile 0 at the west end to tile 7.

=======  ============  ============================================
chain    clock         contents
=======  ============  ============================================
0, 1     ``clk_core``  tile chains 0 and 1, tile 0 to tile 7
2, 3     ``clk_phy``   tile chains 2 and 3, tile 0 to tile 7
4        ``clk_core``  the top's ``clk_core`` flops
5        ``clk_cfg``   the top's ``clk_cfg`` flops
=======  ============  ============================================

A chain holds flops of one clock only, and no shift path crosses between
clocks. Shift runs at 100 MHz. Chains are stitched by location after a
first placement.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile's core area follows from its cell count, the average cell area and
the utilization of 54%, which is low because its lanes are wire-bound. The
planned size assumes an average cell area of 0.17 um\ :sup:`2` (a scan flop
is 1.35 x 0.27 um, a two-input gate about 0.22 x 0.27 um):

  core area = 25,000 x 0.17 / 0.54 = 7,870 um\ :sup:`2`

At a width to height ratio of 1:1.7 this is about 68 x 116 um. The tile is
resized from the first synthesis with the measured cell area. Half of its
24,577 cells are scan flops, which gives a cell area of 5,703 um\ :sup:`2`,
and the core at 54% is 79.218 x 134.730 um. With a core margin of 1.08 um on each
side the tile is 81.378 x 136.890 um. It routes signals on M2 to M6.

Pc0 fills the west half and pc1 the east half. Each half has 38 lane
columns, and a column carries the same lane on both edges: PHY lane ``i``
(both directions, four beats) in column ``i`` on the south edge, and TSV
lane ``j`` of all four groups and both directions in column ``j`` on the
north edge. Steering moves data by at most two lanes, so the data of a
column stays within two columns of it. Within each half the PHY registers
lie along the south edge, the retiming FIFOs in the middle and the steering
and TSV registers along the north edge, so each direction flows straight
between its two edges. Control and command pins sit next to the centre
line. Placement holds only the PHY port registers along the south edge and
the TSV port registers along the north edge. Holding the FIFOs and the
steering in bands as well overflowed global routing near the north edge,
and the placer therefore arranges the rest (the read FIFO lies in the
southern half and the write FIFO in the northern half of each
pseudo-channel).

=============  ===============================  ====  =================================
edge           ports                            pins  placement
=============  ===============================  ====  =================================
north          ``tsv_``                         698   M3, about 97 nm apart
south          ``phy_``                         627   M3, in the columns above
west           ``cfg_``, ``scan_``, ``rst_``    211   M4, two tracks apart, lowest 21 um
southwest      ``clk_core``, ``clk_phy``        2     M4, below the west pins
=============  ===============================  ====  =================================

Each pseudo-channel has 349 TSV pins (152 write lanes, write valid, 21 + 4
row and 13 + 4 column command bits, 152 read lanes, read strobe and first
marker) and 291 PHY pins (144 + 1 in, 144 + 1 + 1 out). The channel adds 44
command pins and ``phy_ready`` on the south edge. The north edge is the
densest, with 698 pins over 68 um, or about one pin in every third M3
track (36 nm pitch). The west edge holds 192 map, 2 mode and 6 event pins, 9 scan
pins and 2 reset pins, which take about 21 um at two M4 tracks (96 nm)
apart, in the lowest part of the edge, next to the clock pins.

.. figure:: images/hbm_tile_units.png

   Placed cells of the tile by unit, north up, from the final layout of the
   release build (run record "Release 1.0: both levels signed off after
   closure"), drawn by ``make unit-pictures``.

In the signed-off layout pc0's cells lie in the west half and pc1's in the
east half, and the two write FIFOs meet at the centre line. The PHY port
registers (PHY input and output registers and the command word inputs) form
a band about 6 um high along the south edge, and the TSV capture and write
registers a band of the same height along the north edge, each next to its
pins. Each FIFO lies in the half nearer the edge that it drives. The read
FIFO fills the southern 55 um of each half above the PHY output registers,
with the read steering in blocks along its northern side, at 30 to 60 um.
The write FIFO fills the northern half from about 63 to 124 um, and the
write steering lies in blocks inside it at 85 to 130 um, below the TSV
write registers. The write data stage is a row at about 53 to 63 um between
the two FIFOs. The two directions therefore cross in the middle. Write
halves pass the read FIFO on their way up to the write data stage, and read
lanes pass the write FIFO on their way down to the read steering. The
command path runs along the centre line, with the decoded fields at 52 to
85 um beside the write FIFO's write port and the die-select decode next to
the north band. The reset synchronizers sit at the centre above the south
band. The map registers lie partly along the west edge next to their pins
and partly near the centre line. Hold buffers are spread over the whole
tile and are densest in the two port bands. The gearboxes are wiring and
have no cells.

Strip outline
~~~~~~~~~~~~~

The tiles sit in one row with plain channels of at most 10 um between
them. A south band holds the channel registers, the register bus, the clock
trunks and the PHY port buffers, and the PHY wires cross it on vertical
layers. A north row holds the TSV port buffers, and the west end holds the
AXI4-Lite slave and the divider. A halo of 1.08 um surrounds each tile, and
the strip has a core margin of 0.54 um.

  width = 16 (west end) + 8 x 70 (tiles) + 7 x 10 (channels) + 3 (halos
  and margins) = about 650 um

  height = 12 (south band) + 118 (tile) + 2.7 (north row) + 3 (halos and
  margins) = about 136 um

The channels hold no rows and carry the configuration wires from the south
band to the tiles' west edges. Each PHY and TSV port sits straight below or
above its tile pin on the same layer, and passes through one buffer next to
its edge. AXI4-Lite, scan, reset and ``cfg_phase`` ports are on the west
edge, each at a fixed location, those of Release 1.2 (listed in
``flow/hbm_strip/west_pins.tcl``), and the clocks enter at the southwest
corner. The top routes signals
on M1 to M7, and M8 and M9 carry power only.

.. figure:: images/hbm_strip_units.png

   Placed cells of the strip's west end and south band by unit, with the
   tiles as outlines, from the final layout of the release build (run
   record "Release 1.0: both levels signed off after closure"), drawn by
   ``make unit-pictures``. The west end is drawn at twice the
   scale of the band, which is cut into four rows.

The channel registers of each slice form one block. For slices 1 to 7 the
block is about 30 um wide and lies in the south band under the channel west
of the slice's tile, so its ``cfg_`` wires turn straight up the channel to
the lowest part of the tile's west edge, where the tile's ``cfg_`` pins
are. Slice 0 has no channel to its west, and its block fills the west end
beside tile 0 from about 22 to 50 um up. The register bus stages lie in the
band between the blocks. The phase copies and reset stages, which pass from
slice to slice eastwards, lie in the band between each block and the one
west of it. The nine ``clk_cfg`` clock gates are in the band as well, slice
0's and the divider's under tile 0 and the others within 30 um of their
slice's block.

The AXI4-Lite slave sits along the west edge next to its ports, at 20 to 45
um, except for its read data register, which lies in the band beside slice
1's block, about 120 um from the ``s_axil_rdata`` pins. The divider's phase
registers are on the west edge at about 25 um, and the synchronizers of
``rst_cfg_n`` and ``rst_core_n`` lie in the west end at about 47 and 18 um.
The PHY port buffers form a row along the south edge under every tile, and
the buffers of the west-edge ports line that edge. Clock buffers of the two
trunks are spread along the band. Of the 194 hold buffers, 144 sit in the
west end beside the slave and the rest are spread thinly along the band.

Clocking
--------

``clk_core`` and ``clk_phy`` each run from the southwest clock pins along
the south band to every tile's clock pin and to the top's registers beside
it. The trees are the tree builder's, balanced over all sinks. Each tile's
clock pin is a sink that carries the insertion delay of the tile's timing
view, the buffers are SLVT, and the upper levels are routed at double width
and spacing. The ``clk_cfg`` gates sit with their slices, 2 to 52 um from
their tile's clock pin. They keep the smallest gate cell, because the
larger gates' clock pins are made of many pieces of M1, and the router once
closed a loop through such a pin.

The planned structure was also built by script and compared on the same
layout. It has one trunk per clock that runs to the middle of the band and
splits in halves three times, so that each tile's tap has the same cells
and the same length of wire. The ``clk_cfg`` gates are fed from the
``clk_core`` taps through delay cells, and the tree builder is used only
below each tap. Its taps were matched to within 5 ps, and a top register shared
its clock path with its tile's registers down to the tap, which gave the
hold paths on the ``cfg_`` ports about 8 ps more common path credit at the
fast corner. It reached the tile registers about 50 ps later, with more
skew (51.7 against 41.9 ps at the slow corner), 283 more hold buffers and
0.79 mW more clock power, so the tree builder's trees are kept. The run
record "Clock structure and boundary hold" gives the figures, and
``STRIP_CLOCK_STRUCTURE=trunk`` builds the trunks again.

The top's registers, in ``clk_core`` and in ``clk_cfg``, are balanced
to the arrival at the tile registers (tap plus the tile's insertion from
its timing view), not to the taps. Balanced to the taps they would clock
200 ps or more before the tile registers that they feed, which would break
the skew limit and hold on the ``cfg_`` paths.

================================  ===========  ========================
part of ``clk_core`` insertion    budget (ps)  specification's limit
================================  ===========  ========================
tile, from its clock pin          270          350
trunk, strip pin to tap           295
margin for the late derate        30
total, from the strip's pin       595          595
================================  ===========  ========================

A tile whose insertion exceeds 270 ps takes the excess from the trunk, so
the two are measured together. Skew is at most 80 ps within a tile and
100 ps across the hierarchy. Clock buffers at both levels are LVT or SLVT
cells, about a fifth faster than RVT, and few enough to leave the SLVT
share unchanged.

Power
-----

VDD and VSS bumps alternate at a 50 um pitch over the strip, on M9. The
strip's analysis places the bump grid centred on the strip.

========  ==============================  ====================================
level     layers                          use
========  ==============================  ====================================
tile      M1, M2                          rails
tile      M5 vertical, M6 horizontal      straps, supply pins on M6
top       M1, M2                          rails of the top's own rows
top       M5 vertical, M6 horizontal      straps over the top's own rows
top       M7 vertical                     straps joined to the tiles' M6 pins
top       M8 horizontal, M9 vertical      straps, M9 under the bumps
========  ==============================  ====================================

Because the tile pitch does not match the bump pitch, each tile sits at a
different offset against the bumps. Each instance is analysed, and the
worst one governs.

Static drop is at most 3% per rail at 1.25 times the peak-load power. Drop
scales with current, so the limit at the workload's power is
3 / 1.25 = 2.4%. The drops of the two levels add, and the budget is split
as 0.5% inside the tile and 1.9% in the top.

Grid sizing
~~~~~~~~~~~

The grid is sized from the first power and IR runs of each level at peak
load and is kept unchanged through timing closure. Peak load is the
testbench's sustained workload: all channels bursting back to back, reads
alternating with writes, with random data. Its activity on the routed
netlist gives each tile's and the top's power at the typical corner, and
the IR analysis draws that power from the 0.7 V supply of the same corner.
The current of a rail is therefore the power over 0.7 V.

Static drop is linear in the resistance of the straps, and a level's drop
therefore scales with the inverse of its metal density (strap width over
pitch). The
tile's drop is measured from its M6 pins, and the top's from the bumps to
the tile pins at the worst tile. A level whose drop on the initial grid
exceeds its share has its density raised by the ratio of the two. At 1.25
times the peak load the shares are 0.625% for the tile and 2.375% for the
top. The top's share must carry the current of all eight tiles from bumps
of one supply 100 um apart, which needs dense M8 and M9 straps.

Each pitch holds one VDD and one VSS strap, and the M1 and M2 rails, 0.018
um wide, follow every row edge. The grid is:

=====  =====  ==========  ==========  ===================
level  layer  width (um)  pitch (um)  density per supply
=====  =====  ==========  ==========  ===================
tile   M5     0.12        2.7         4.4%
tile   M6     0.288       5.4         5.3%
top    M5     0.12        5.4         2.2%
top    M6     0.288       5.4         5.3%
top    M7     0.544       5.4         10.1%
top    M8     1.6         8.0         20%
top    M9     1.6         10.0        16%
=====  =====  ==========  ==========  ===================

The top's rails and its M5 and M6 straps cover only the top's rows and stay
outside the tiles. The M9 pitch is a fifth of the bump pitch, and each bump
covers two straps of its supply. Over the strip's outline of 740.826 x
156.330 um the bumps form 15 columns and 3 rows, 23 of them VDD and 22
VSS, and the analysis feeds the rails from the 46 and 44 M9 straps under
them.

The first runs are the whole sign-off runs of the run records "First pass
of the tile back end" (e341785) and "Strip to GDS, first pass" (31124ff).
The sign-off is the whole run of both levels from a clean checkout of
29a8002 (run record "Both levels signed off from a clean checkout"). The
current of a bump is the mean over the bumps of its supply.

==========================================  ===============  =====================
figure                                      first runs       sign-off of 29a8002
==========================================  ===============  =====================
tile power at the workload                  not recorded     20.57 mW
strip power at the workload                 175.6 mW         176.59 mW
of which the eight tiles                    161.7 mW         164.57 mW
current per rail, one tile                  not recorded     29.4 mA
current per rail, strip                     251 mA           252 mA
current per VDD bump                        10.9 mA          11.0 mA
current per VSS bump                        11.4 mA          11.5 mA
tile drop, from its M6 pins                 not recorded     0.24% (1.7 mV)
top drop, bumps to the worst tile           1.68% (11.8 mV)  1.71% (12.0 mV)
==========================================  ===============  =====================

The record of the tile's first run says that power and IR passed but gives
neither figure. The tile's power and drop on the initial grid are therefore
not known from that run. In the strip's first run the eight tiles drew 161.7
mW, about 20.2 mW each. At 1.25 times the workload's power each current
above is a quarter higher, 13.7 mA for a VDD bump and 14.3 mA for a VSS
bump at sign-off.

On the initial grid the top's drop was 1.68% against its share of 1.9%,
and the tile's IR check passed against 0.5%. No density was raised, and
the table of the grid gives the density that each layer got. The grid
stages of both levels, and the floorplans and settings that they read,
have not changed since 0e15b74, which came before the first runs of either
level. All the runs above therefore analysed the same grid.

At sign-off the tile uses 0.24% of its 0.5%. Its M5 straps are at 2.7 um,
half the platform's usual pitch, because most of the drop inside the tile
is along the M1 and M2 rails between M5 straps. No point of a rail is then
more than 1.35 um from an M5 strap of its supply, and the tile's 25 M6 pin
straps of each supply span its whole width, so the tile needs less than
half of its share. The top uses 1.71% of its 1.9%. It carries the current
of all eight tiles, 252 mA a rail, from bumps of one supply 100 um apart
to the tile pins, and its grid was kept once its first drop, 1.68%, was
within the share, so it sits about a tenth below it. The top's drop rose
from 1.68% to 1.71% as the tiles' power rose from 161.7 to 164.57 mW. The
worst tile is ``u_tile1`` on VDD (12.0 mV) and ``u_tile7`` on VSS (10.7
mV), since each tile meets the bumps of each supply at a different offset.
Both levels together at 1.25 times the workload's power reach 2.42% on VDD
at ``u_tile1`` and 2.22% on VSS at ``u_tile7``, against 3% (run record
"Both levels signed off from a clean checkout").

Budgets
-------

Tile port delays
~~~~~~~~~~~~~~~~

The tile's port delays are the strip's figures plus a share of 60 ps for
the top's side of each path (a port buffer and the wire from the strip's
edge to the tile pin).

=========  ============  =============  ==========  ===============  ===============
ports      clock         far side (ps)  share (ps)  tile port (ps)   in the tile (ps)
=========  ============  =============  ==========  ===============  ===============
``phy_``   ``clk_phy``   376            60          436              505
``tsv_``   ``clk_core``  423            60          483              458
``cfg_``   ``clk_core``  505            60          565              376
=========  ============  =============  ==========  ===============  ===============

The ``cfg_`` ports do not reach the strip's edge. Their paths run between a
tile flop and a channel register or counter in the south band, within one
``clk_core`` cycle. The tile's side is only the flop and its pin wire, so
the tile keeps 376 ps and the top's logic takes 505 ps before its 60 ps
share.

Least delays
~~~~~~~~~~~~

Hold at the boundary is budgeted by least delays beside the most delays
above. Every strip port has a least delay of 0 ps at the strip's mean
register arrival, as the specification gives it. The tile's least delays
are set so that the hold delay of its port paths lies inside the tile.

============================  ============  ================
tile ports                    clock         least delay (ps)
============================  ============  ================
``phy_`` inputs and outputs   ``clk_phy``   -15
``tsv_`` inputs and outputs   ``clk_core``  -15
``scan_in``                   its clock     -15
``cfg_`` inputs and outputs   ``clk_core``  0
``scan_out``                  its clock     0
============================  ============  ================

A strip input reaches the tile pin through a port buffer and some wire, so
on its own it arrives after the mean register arrival. The tile's
registers, however, are clocked through the strip's trunk, about 150 ps at
the fast corner, and the early and late derates of 5% take that part of the
clock path without a common path, which gives 0.1 x 150 ps, or 15 ps. A
least delay of
-15 ps at the tile's inputs from the strip's ports covers it. An output to
a strip port is captured against the same trunk, late by up to the same
amount, so it takes -15 ps as well (a least output delay below 0 asks the
output to stay until after the reference edge). The ``scan_in`` ports come
from the strip's ports or from the last flop of the tile before in the
chain, through the trunk in the same way. The ``cfg_`` paths run between
registers that share the trunk up to their slice, so they keep 0 ps, as do
the ``scan_out`` ports, whose far end is another tile's ``scan_in``.

The delay belongs in the tile. The tile has room next to its port registers
(64% of its core is cells), whereas the south band is where the strip is
fullest (61% of the area in cells at 560 to 580 um). At 0 ps the TSV read
lanes of the strip's first passes missed the 8 ps hold margin on global
routes at 150 tile pins, and the delay was added in the band. With -15 ps
none of them misses it there. The run record "Clock structure and boundary
hold" gives the buffer counts before and after.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are at most 32% of the cells, for the stack's thermal budget.
Synthesis maps to RVT, and timing repair may use LVT and SLVT.

Cells
~~~~~

The first synthesis measured the tile at each accepted depth, and depth 6
brings it nearest the planned 25,000 cells, so ``FIFO_DEPTH`` is 6. The
strip's own logic comes to 12,164 to 13,340 cells, depending on its
constraints, against the planned 12,000. The counts are given in the run
records, section First synthesis and FIFO depth. The limits hold twice the
planned cells of each level as a ceiling.

Write lanes of a closed channel
-------------------------------

From Release 1.1 on, every TSV write lane of a closed channel is low, and
every write lane is low in scan shift. Each of the 152 lane registers of a
pseudo-channel (``lanes`` of ``write_steering``) loads its steered data
only while the tile's enable register (``enable``, the register of
``cfg_enable``) is set, and loads 0 otherwise. Each write lane port is then
the lane register ANDed with ``!scan_en``:

.. code-block:: text

   lanes       <= enable ? steered : 0
   tsv_wr_lane  = lanes & !scan_en

The lane registers thus close on the same edge as ``tsv_wr_valid``, the
die selects and the command fields, which take the enable register too,
and they open on the first edge on which a write half can carry its valid.
A closed channel's ports come straight from registers that hold 0, so they
cannot glitch at the close. A gate at the port that took the enable
register would race the new lane data after each edge and pass pulses of
up to 110 ps at the slow corner. ``scan_en`` is held in each mode, so the
port gate holds the lanes low in every shift cycle without such a race,
provided that ``scan_en`` reaches the gates before the first shift edge.
The tile's layout constraints therefore time ``scan_en`` into the
registers at the functional period and bound its path to the write lanes
to half a period after both port budgets. Release 1.1 made this change as
an ECO on the routed tile of Release 1.0 (run record "Release 1.1: the ECO
that holds a closed channel's write lanes low"). From Release 1.2 it is
part of the RTL, and both levels are laid out from it.

Release 1.2
-----------

Release 1.2 is a new layout of both levels with the function, ports,
outline, pins, pin order, tile placement, channels and power grid of
Release 1.1. It takes out the cells that served margins rather than the
function. This section gives, for each class of such cells, its cause, its
fix and the figures expected after the fix. The figures of Release 1.1
come from its build at 8857b5d (``tests/layout_counts.py``,
``tests/hold_classes.tcl`` at the fast corner on sign-off's extraction, and
``tests/power_groups.tcl`` on sign-off's workload power run). The expected
figures of 1.2 come from the layouts of the flow before sign-off.

Cells in Release 1.1
~~~~~~~~~~~~~~~~~~~~

=============================  ======  =========  ===========  ===========
class                          cells   area um2   tile mW      strip mW
=============================  ======  =========  ===========  ===========
tile hold buffers              7,687   570.8      1.292
tile port buffers              1,535   113.3      0.591
strip port buffers             10,723  782.3                   5.309
strip hold buffers             194     16.6                    0.005
clock tree, tile and strip     882     162.7      3.550        2.234
registers                                         11.453       2.560
other logic                                       3.807        0.087
total                                  6,872.9    20.693       10.148 own
=============================  ======  =========  ===========  ===========

The strip's power at the workload is its own 10.148 mW and eight tiles,
175.69 mW, so the tiles' hold buffers draw 10.3 mW of it and the strip's
port buffers 5.3 mW.

The tile's hold buffers by the end that they serve, against the hold cells
of the working layout of 1.2 (the same script on sign-off's extraction of
that layout):

.. list-table::
   :header-rows: 1

   * - ends
     - 1.1 buffers
     - 1.1 ends
     - 1.1 ends that meet hold without them
     - 1.1 least slack without them (ps)
     - 1.2 cells
     - 1.2 ends
   * - scan links (``SI``)
     - 4,417
     - 4,400
     - 4,395
     - -23.0
     - 6
     - 4
   * - PHY and TSV input registers
     - 3,082
     - 642
     - 2
     - -37.7
     - 1,239
     - 642
   * - crossings and reset synchronizers
     - 0
     - 0
     - 0
     -
     - 0
     - 0
   * - other functional (map registers, ``enable``, ``parity_check``)
     - 188
     - 116
     - 1
     - -26.1
     - 142
     - 123

The slack without them is each end's fastest path less the delay of its
hold buffers, with the wires kept and the 8 ps hold uncertainty in.

Causes
~~~~~~

Padding. The tile's repairs asked for 15 ps of hold beyond the 8 ps
uncertainty, and the router's hold repair also pads ends that already
meet its margin. 4,395 of the 4,400 scan links meet hold without their
buffer, with 0 to 15 ps to spare, so their 4,406 buffers fill the margin
alone. The scan links do not miss hold. A link from a register's ``QN`` to
the next register's ``SI`` has about 35 ps of clock-to-output, and the
chains, stitched by location before the clock tree, join registers whose
clock arrivals differ by a few picoseconds at most. The five links that
miss are four chain heads fed from ``scan_in`` ports, which miss for the
reason of the port inputs below, and one link 0.2 ps short.

The 15 ps margin. It was set as 6 to 11 ps for the difference between
global-route estimates and extraction, and 4 to 6 ps for what flat timing
might take from hold inside the tile. The first part is real: on the 1.1
flow, hold read 15.0 ps on global routes after repair and 3.2 ps on the
extracted wires. The second was not seen in this design. Flat timing reads
a path inside the tile with both clock paths through the strip's trunk, and
the pessimism of that common path is removed, so each tile instance's
worst internal hold equals the tile's own within 0.2 ps (3.69 against 3.5
ps on the first layout of 1.2). Flat timing does differ from the tile at
the tile's inputs from the strip, which the least delays cover.

PHY and TSV inputs. The input delay of a port counts from the register
nearest the mean arrival, taken early, and the capturing register is
clocked late, with no common path. The 20.7 ps between the two, the 15 ps
least delay, the 8 ps uncertainty and a hold time of about 6 ps come to
about 50 ps, of which the port buffer and its wire give 12 ps. These ends
need their delay. The dont-use list that bars the kit's fractional drives
(``*xp*``) bars the kit's hold cells too, so each end took 4.8 ``BUFx2``
of 11.5 ps each.

Scan inputs. The ``scan_in`` ports of tiles 1 to 7 come from the last flop
of the tile before, and those of tile 0 from the strip's ports, through
the strip's trunk without common path, as the PHY and TSV inputs do.
The 1.1 tile gave them a least delay of 0 ps, and its padding hid the
difference. Without padding, flat timing missed hold by 0.1 ps at the
first flop of chain 3 in ``u_tile0``.

Tile outputs. The 1.1 tile's outputs to the strip's ports had a least
delay of 0 ps, and its padding made them late enough for the strip. Without
padding, the strip's global routes missed hold at 865 ends, most of them
between a tile output pin and the strip's port buffer, because the strip
captures them against its own reference, late through the trunk as the
tile's inputs are early. The strip took 852 hold buffers there, and its cell
area rose to 3,090 um2.

Outline. The tile's floorplan sized its core from the netlist's area at 54%
utilization. Synthesis of the RTL with the 1.1 change gives 24,663 cells,
where the 1.0 netlist that set the outline had 655 fewer, so a first layout
came out 81.594 x 137.16 um instead of 81.378 x 136.89 um, with every pin
moved and a die of 11,191 um2 against the limit of 11,140 um2.

Map inputs. The ``cfg_map``, ``cfg_enable`` and ``cfg_parity_check``
inputs keep a least delay of 0 ps against the same early reference and
miss by 9.5 ps (median) without hold delay.

Strip port buffers. Sign-off's electrical check asks for a buffer or pad
at every port that switches. It reads each tile by its timing view, in
which a pin is logic, so a port wired to a tile pin fails even though the
tile's own port buffer lies behind the pin. A layout without the strip's
buffers at the 10,604 PHY and TSV ports that meet one tile pin failed the
check at 9,362 ports (the rest had a hold buffer). Beside that check, the
buffer adds about 12 ps to the boundary's hold. Without it and without a
margin of the strip's own, the strip took 1,523 hold buffers, mostly on the
TSV read lanes.

Fixes
~~~~~

=============================  ==================================================
cause                          fix
=============================  ==================================================
padding                        Both levels repair only the ends that miss the
                               margin.
estimate against extraction    Hold is repaired to the specification's margin
                               alone (the SDC's 8 ps) on placement and global
                               routes, then again on extracted wires after
                               detailed routing, as a stage of the routing
                               script that routes the changes. That repair
                               aims 3 ps beyond the margin at the tile and
                               6 ps at the strip, the largest gaps between
                               the router's extraction and sign-off's seen on
                               the first layouts (2.7 ps at the tile's map
                               inputs, 5.9 ps at two strip scan links between
                               ``clk_cfg`` gate branches).
flat timing                    No margin. The tile's ``scan_in`` ports take the
                               -15 ps least delay of the other inputs from the
                               strip.
tile outputs                   The ``phy_`` and ``tsv_`` outputs take a least
                               delay of -15 ps, as the inputs do, so that the
                               tile holds them past the strip's late capture
                               next to its own output registers.
outline                        The tile's core is fixed at the outline of the
                               RTL freeze, 1,467 sites by 499 rows, and the
                               strip, whose floorplan follows from the tile's
                               size, comes out as before.
hold buffers as ``BUFx2``      The kit's hold cells (``HB1xp67`` to ``HB4xp67``)
                               are freed for hold repair and barred again
                               after it. The repair on extracted wires runs
                               with them free as a whole, so its recovery of
                               spare slack also sizes buffers into them (see
                               below). The port buffers and the nets between
                               them and their ports are kept as they are, so
                               that no repair turns a port buffer into a hold
                               cell.
spare setup slack              The tile's placement and the repairs before
                               routing give setup slack beyond the target
                               to area and power, and the repair on
                               extracted wires gives slack above 1% of the
                               period back, which takes back the SLVT and
                               larger cells left on paths with slack to
                               spare. The strip keeps the stock settings.
scan links                     No change. Without padding, the tile's scan
                               links take 6 hold cells, all at the four
                               chain heads, and the chains keep their
                               stitching by location.
strip port buffers             None. Each port keeps its buffer, which the
                               electrical check needs. The strip's hold repair
                               follows the same rules as the tile's.
=============================  ==================================================

Expected figures
~~~~~~~~~~~~~~~~

The figures below come from the flow's layouts of both levels at the
fixes above, before any whole sign-off run. Power is estimated from 1.1's
split: the tile loses its hold buffers' 1.292 mW and gains about 0.21 mW
for 1,390 hold cells at the mean power of a 1.1 hold buffer. Each error
covers the difference between two layouts of one level and the power that
the estimate does not model.

================================  ==============  ================  ===================
figure                            Release 1.1     Release 1.2       goal in sign-off
================================  ==============  ================  ===================
tile hold buffers                 7,687           1,390 +- 150      at most 3,843
tile placed cells                 38,490          31,850 +- 300
tile cell area (um2)              6,872.9         6,490 +- 60       at most 6,550
tile utilization after routing    64.4%           61%
tile power (mW)                   20.69           19.6 +- 0.4       at most 20.0
strip port buffers                10,723          10,723
strip hold buffers                194             180 +- 100
strip placed cells                26,654          26,250 +- 300     at most 20,000
strip cell area (um2)             3,052.6         3,030 +- 20       at most 3,050
strip power (mW)                  175.69          167.0 +- 3.4      at most 170.4
================================  ==============  ================  ===================

The first whole run of the tile, on a layout without the last fix above,
drew 20.12 mW and missed its goal. The hold cells had saved what the plan
gave them (1.29 to 0.28 mW), but the port buffers, now kept at the
``BUFx3`` SLVT cell that they are inserted with, drew 0.87 mW instead of
0.59, and setup repair had left 14.3% of the cells SLVT and more registers
sized up, which raised the registers from 11.45 to 11.65 mW and the clock
tree from 3.55 to 3.71 mW. ``BUFx2`` RVT port buffers gave 20.28 mW,
because the repairs then sized up more registers. Giving the spare setup
slack back on the extracted wires brought the SLVT share to 7.5%, the cell
area to 6,444 um2 and the power to 19.99 mW, with setup at +74.6 ps. That
recovery runs inside the repair on extracted wires, in which the kit's hold
cells are free, and it sized 437 repair buffers and one slew buffer into
hold cells, so the hold cells are not kept to hold repair alone in the
released tile. A repair that recovers slack with the hold cells barred,
and then repairs hold with them free, was not tried.

The bar of 20,000 placed cells at the strip cannot be met with a buffer at
each port. The strip's own logic is 12,852 cells after synthesis, and with
10,723 port buffers it comes to 23,575 before any clock or repair cell. A
layout that joined the PHY and TSV ports straight to their tile pins had
17,230 placed cells by the count of ``tests/layout_counts.py``, and failed
sign-off's electrical check.

Setup at SS stays at 0 ps or more. Hold cells go only on ends that miss
hold, and those have hundreds of picoseconds of setup, but the repairs'
other results differ from one layout to the next: the working layout's
worst setup path at SS, from a map register to a steered write register,
has +74.9 ps, where 1.1 had +126.9 ps. The clock trees keep their settings,
the grid is not touched, and the tile's current falls with its power, so
the drop per tile instance falls a little.
