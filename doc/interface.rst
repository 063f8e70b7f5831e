Interface
=========

``hbm_strip`` and its tile ``hbm_tile`` present the ports and registers
below to their users. The testbench and the reference model check against
these widths, field positions and rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 941.176 ps (1.0625 GHz)
   * - ``clk_phy``
     - in
     - PHY clock, same frequency, phase unknown and asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - active-low reset of the core side, asynchronous assertion and release
   * - ``rst_phy_n``
     - in
     - active-low reset of the PHY side, asynchronous assertion and release
   * - ``rst_cfg_n``
     - in
     - active-low reset of the configuration logic (``hbm_strip`` only)
   * - ``cfg_phase``
     - out
     - registered on ``clk_core``, high in the ``clk_core`` cycle that ends
       with a ``clk_cfg`` rising edge (``hbm_strip`` only)

``clk_cfg`` (531.25 MHz) is made inside ``hbm_strip`` from ``clk_core`` by
clock gates that pass every second pulse. An AXI4-Lite master that runs on
``clk_core`` samples and changes the ``s_axil_`` signals only at a
``clk_core`` edge that ends a cycle in which ``cfg_phase`` is high.

Each reset pin must stay low for at least four ``clk_core`` cycles, so that
both clocks sample it. A reset that falls while a burst is crossing may cut
it after its half A in either direction, a read burst after half A has
reached the PHY and a write burst after half A has left on the TSV side. The
write side carries no first-half marker. Every burst that a reset does not
cut arrives whole and in order. Inside the tile each pin is synchronized
separately into both clocks through synchronizers of equal depth, and each
synchronized reset is stretched to at least eight cycles of its clock after
the pin rises. A retiming FIFO is held in reset while either pin's
synchronized copy is active in its clock.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``scan_en``
     - both
     - scan enable (1 shifts all chains and opens all clock gates, and
       from Release 1.1 holds every TSV write lane low)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``hbm_tile``
     - chains 0 and 1 hold ``clk_core`` flops, chains 2 and 3 ``clk_phy`` flops
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``hbm_strip``
     - chains 0 to 3 run through tile 0 to tile 7 in order and end in one
       return flop each near the ports (on ``clk_core`` for chains 0 and 1,
       on ``clk_phy`` for chains 2 and 3). Chain 4 holds the top's
       ``clk_core`` flops and chain 5 its ``clk_cfg`` flops

Chains are stitched after placement. Before stitching, ``scan_out`` is
driven low and ``scan_in`` is unused.

Tile ports
----------

``N`` is the pseudo-channel, 0 or 1. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``phy_pcN_wr_data``
     - in
     - 144
     - ``clk_phy``
     - write data half, lane-major (see Data layout)
   * - ``phy_pcN_wr_valid``
     - in
     - 1
     - ``clk_phy``
     - ``phy_pcN_wr_data`` holds a half in this cycle
   * - ``phy_row_cmd``
     - in
     - 25
     - ``clk_phy``
     - row command word
   * - ``phy_row_valid``
     - in
     - 1
     - ``clk_phy``
     - ``phy_row_cmd`` holds a command in this cycle
   * - ``phy_col_cmd``
     - in
     - 17
     - ``clk_phy``
     - column command word
   * - ``phy_col_valid``
     - in
     - 1
     - ``clk_phy``
     - ``phy_col_cmd`` holds a command in this cycle
   * - ``phy_pcN_rd_data``
     - out
     - 144
     - ``clk_phy``
     - read data half, lane-major
   * - ``phy_pcN_rd_valid``
     - out
     - 1
     - ``clk_phy``
     - ``phy_pcN_rd_data`` holds a half
   * - ``phy_pcN_rd_first``
     - out
     - 1
     - ``clk_phy``
     - the half is the first half (beats 0 to 3) of a burst
   * - ``phy_ready``
     - out
     - 1
     - ``clk_phy``
     - the channel accepts commands and write data
   * - ``tsv_pcN_wr_lane``
     - out
     - 152
     - ``clk_core``
     - steered write lanes, four groups of 38
   * - ``tsv_pcN_wr_valid``
     - out
     - 1
     - ``clk_core``
     - the write lanes hold a half
   * - ``tsv_pcN_row_cmd``
     - out
     - 21
     - ``clk_core``
     - row command fields {opcode, bank, row}
   * - ``tsv_pcN_row_sel``
     - out
     - 4
     - ``clk_core``
     - one-hot die select of the row command, zero for none
   * - ``tsv_pcN_col_cmd``
     - out
     - 13
     - ``clk_core``
     - column command fields {opcode, bank, column}
   * - ``tsv_pcN_col_sel``
     - out
     - 4
     - ``clk_core``
     - one-hot die select of the column command, zero for none
   * - ``tsv_pcN_rd_lane``
     - in
     - 152
     - ``clk_core``
     - read lanes, four groups of 38
   * - ``tsv_pcN_rd_valid``
     - in
     - 1
     - ``clk_core``
     - read strobe (the read lanes hold a half)
   * - ``tsv_pcN_rd_first``
     - in
     - 1
     - ``clk_core``
     - the half on the read lanes is the first half of a burst
   * - ``cfg_map``
     - in
     - 192
     - ``clk_core``
     - repair maps, packed as in Repair maps
   * - ``cfg_enable``
     - in
     - 1
     - ``clk_core``
     - ``MODE.ENABLE`` of the channel
   * - ``cfg_parity_check``
     - in
     - 1
     - ``clk_core``
     - ``MODE.PARITY_CHECK`` of the channel
   * - ``cfg_err_parity``
     - out
     - 2
     - ``clk_core``
     - one-cycle event per pseudo-channel for a command word that failed
       parity
   * - ``cfg_err_wr_slip``
     - out
     - 2
     - ``clk_core``
     - one-cycle event per pseudo-channel for a write FIFO slip
   * - ``cfg_err_rd_slip``
     - out
     - 2
     - ``clk_core``
     - one-cycle event per pseudo-channel for a read FIFO slip

Strip ports
-----------

Each tile port of the ``phy_`` and ``tsv_`` groups appears at the top once
per channel ``C`` (0 to 7) as ``phy_chC_...`` or ``tsv_chC_...`` with the
tile's suffix, for example ``phy_ch3_pc1_wr_data``, ``phy_ch3_ready`` and
``tsv_ch0_pc0_row_sel``. Each passes through one buffer between the port
and the tile. ``cfg_`` tile ports are
driven by the channel registers and do not reach the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - read data handshake

All ``s_axil_`` ports are timed on ``clk_cfg``.

Data layout
-----------

A BL8 burst of a pseudo-channel is two halves in consecutive cycles. Half A
holds beats 0 to 3 and half B beats 4 to 7. Lanes 0 to 31 are DQ and lanes
32 to 35 ECC. On the PHY ports a half is lane-major, and bit
``4 * lane + beat`` is lane ``lane`` in beat ``beat`` of the half. On the
TSV side a half is beat-major. Group ``g`` carries beat ``g`` of the half,
and data lane ``i`` of group ``g`` is PHY bit ``4 * i + g``. TSV lane ``j``
(0 to 37) of group ``g`` is bit ``38 * g + j`` of ``tsv_pcN_wr_lane`` or
``tsv_pcN_rd_lane``.

Each half keeps its valid bit through the tile, and the cycle spacing of
write halves and commands on the TSV side equals that on the PHY side.
On the read side ``tsv_pcN_rd_first`` marks half A, and travels with the
half to ``phy_pcN_rd_first``.

Command words
-------------

Each ``clk_phy`` cycle carries at most one row and one column command for
the channel. The parity bit makes the number of ones in the whole word even.

.. list-table:: Row command word, ``phy_row_cmd``
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - row address
   * - 17:14
     - bank
   * - 20:18
     - opcode, passed to the TSV lanes unchanged
   * - 21
     - pseudo-channel
   * - 23:22
     - stack ID
   * - 24
     - even parity

.. list-table:: Column command word, ``phy_col_cmd``
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - column address
   * - 9:6
     - bank
   * - 12:10
     - opcode, passed to the TSV lanes unchanged
   * - 13
     - pseudo-channel
   * - 15:14
     - stack ID
   * - 16
     - even parity

A valid word goes to the pseudo-channel that its bit names. There it leaves
on ``tsv_pcN_row_cmd`` (bits 20:0 of the word) or ``tsv_pcN_col_cmd``
(bits 12:0), with bit ``sid`` of ``tsv_pcN_row_sel`` or ``tsv_pcN_col_sel``
set, in the TSV cycle that matches its PHY cycle. In a TSV cycle without a
command, in reset and while the channel is closed, the select is zero and
the command field is zero. The write lanes of an open channel are not
cleared when ``tsv_pcN_wr_valid`` is low, and ``phy_pcN_rd_first`` is low whenever
``phy_pcN_rd_valid`` is low.

With ``MODE.PARITY_CHECK`` set, a word with odd parity is dropped, and the
pseudo-channel that its bit names reports one ``cfg_err_parity`` event.
The event counts cycles, so a row word and a column word that both fail in
one cycle for one pseudo-channel make one event. With the bit clear the
parity bit is ignored. A new setting applies from the word taken on the
third ``clk_phy`` edge after the ``clk_core`` edge on which ``MODE``
changes (the fourth when the synchronizer resolves late), and earlier
words use the old one.

Repair maps
-----------

Each 38-lane group of each direction of each pseudo-channel has two 6-bit
failed-lane positions. A position of 38 or more means none, and so does a
second position equal to the first. The tile sorts the two into
``p_lo < p_hi``, and a missing position counts as 63.

On writes, TSV lane ``j`` carries data lane ``j - k(j)`` with
``k(j) = [j >= p_lo] + [j >= p_hi]``. A failed lane, and a lane whose
``j - k(j)`` is 36 or more, is driven low. On reads, data lane ``i`` takes
TSV lane ``i + k(i)`` with ``k(i) = [i >= p_lo] + [i + 1 >= p_hi]``. For
example, with failures at 10 and 20, data lane 19 is written to and read
from TSV lane 21.

The 192 map bits of a channel are one vector. Position ``n`` occupies bits
``6n + 5`` to ``6n``, with ``n = ((pc * 2 + dir) * 4 + group) * 2 + slot``,
where ``dir`` is 0 for write and 1 for read, and ``slot`` is 0 or 1. Bits
``32k + 31`` to ``32k`` of the vector are register ``MAPk``.

Failed TSV lanes
----------------

In functional operation, a write TSV lane that the tile's map marks failed
is driven low in every ``clk_core`` cycle, with ``MODE.ENABLE`` low or high
and in reset, because the tile clears all three of its source selects. Scan
shift and capture are given in Integration, section Scan. A failed read TSV
lane is captured but taken by no data lane.

From Release 1.1, every write lane of a closed channel is low as well, so
that no failed TSV is driven while software changes the maps. The lanes
close on the second ``clk_core`` edge after ``MODE`` changes to
``ENABLE = 0``, the edge from which the channel's write valid and selects
are low (section Requests that meet). They open on the second
``clk_core`` edge after ``MODE`` changes to ``ENABLE = 1``, the first edge
on which a write half can leave with its valid. While the channel is open,
every lane that the map does not mark carries the write FIFO's output in
each cycle, valid or not. The lanes of a closed channel come from
registers that hold 0, so they do not pulse at the close. Every write lane
is low in every cycle in which ``scan_en`` is high.

A mark takes effect on the third ``clk_core`` edge after ``MAPk`` changes,
because the tile registers the map, then the lane selects, then the lane.
Software clears ``MODE.ENABLE`` before it writes a map, and writes every
map before it sets ``MODE.ENABLE`` (Integration, section Reset sequence),
so a lane that a new map marks is already low. Two cases depend on
software keeping that order. A map written while the channel is open can
drive the newly failed TSV in three ``clk_core`` cycles, from the edge on
which ``MAPk`` changes to the third edge after it, with data that follows
``phy_pcN_wr_data`` whether or not ``phy_ready`` is high. A channel
opened before its maps are written after ``rst_cfg_n`` steers with the
all-ones maps, which mark no lane, so a failed TSV carries data from the
second edge after ``MODE`` changes to ``ENABLE = 1``.

.. list-table::
   :header-rows: 1

   * - reset
     - write lanes
   * - ``rst_core_n`` or ``rst_phy_n`` alone
     - mode and maps are kept. An open channel's lanes carry the write
       FIFO's output, which the reset does not clear, and its failed lanes
       stay low. A closed channel's lanes stay low.
   * - ``rst_cfg_n`` alone
     - ``MODE`` and every ``MAPk`` return to their reset values on the same
       edge in each slice. The lanes close on the second ``clk_core`` edge
       after that, one edge before the all-ones maps reach them, so no
       failed TSV is driven on the way. They stay low until software
       sets ``MODE.ENABLE`` again, which it does after it has written the
       maps.

In Release 1.0, ``MODE.ENABLE`` gated ``tsv_pcN_wr_valid``, the die
selects and the command fields but not the write lanes, and nothing
followed the lane registers, which are in the scan chains. A closed
channel of Release 1.0 can therefore toggle a failed TSV in the three
``clk_core`` cycles after a map that marks it changes, while no map marks
it (after ``rst_cfg_n`` until the maps are written again), and while
``scan_en`` is high. In the first two cases the TSV is quiet only if the
PHY holds ``phy_pcN_wr_data`` steady while ``phy_ready`` is low.

Registers
---------

The AXI4-Lite slave has one write and one read outstanding. Writes and reads
are carried out in the order of their address handshakes, so a read whose
``AR`` follows a pending ``AW`` waits for that write's ``W``. ``AW`` and
``W`` may arrive in either order. ``awready`` and ``wready`` stay low from
their handshake until the ``B`` handshake, and ``arready`` from its
handshake until the ``R`` handshake. Each access, mapped or not, answers
18 ``clk_cfg`` cycles after its address handshake (and its ``W``) with a
free response channel. A read whose ``AR`` comes in the same cycle as a
write's ``AW``, or while that write waits for its ``W``, answers one cycle
after that write. Address bits 1:0 are ignored. Channel ``C`` has its
registers at ``0x40 * C`` plus the offset below. Addresses from ``0x200``
up, and offsets not listed, are unmapped.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``MODE``
     - RW
     - ``0x00000002``
     - bit 0 ``ENABLE`` (maps are loaded and the channel's ports are open),
       bit 1 ``PARITY_CHECK``, other bits read 0
   * - ``0x04`` to ``0x18``
     - ``MAP0`` to ``MAP5``
     - RW
     - ``0xFFFFFFFF``
     - map vector bits, see Repair maps
   * - ``0x20``
     - ``PARITY_COUNT``
     - RO, write clears
     - 0
     - bits 15:0 pseudo-channel 0, bits 31:16 pseudo-channel 1
   * - ``0x24``
     - ``WR_SLIP_COUNT``
     - RO, write clears
     - 0
     - as ``PARITY_COUNT``, for write FIFO slips
   * - ``0x28``
     - ``RD_SLIP_COUNT``
     - RO, write clears
     - 0
     - as ``PARITY_COUNT``, for read FIFO slips

A write to a RW register changes only the bytes whose strobe is set, so
``MODE`` changes only when ``wstrb[0]`` is set. A write to a count register
clears the pseudo-channel 0 counter if
``wstrb[1:0]`` is not zero and the pseudo-channel 1 counter if
``wstrb[3:2]`` is not zero. An unmapped access has no effect, a write
answers SLVERR and a read answers SLVERR with data 0. Counters are 16 bits,
count on ``clk_core`` and stop at ``0xFFFF``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read address handshakes in the same ``clk_cfg`` cycle
     - the write is carried out first, and a read of the same register
       returns the new value
   * - counter clear and an error event on the same ``clk_core`` edge
     - the clear acts on a single ``clk_core`` edge, the one that
       coincides with a ``clk_cfg`` edge. An event counted on that edge is
       kept after the clear, and the counter reads 1. No event is lost or
       counted twice
   * - counter read while events arrive
     - channel ``C``'s value is taken ``2 + C`` ``clk_cfg`` edges after
       the ``AR`` handshake or, when the read waits for a write,
       ``3 + C`` edges after the later of that write's ``AW`` and ``W``
       handshakes, whichever channel the write goes to. It includes
       every event counted before that edge,
       and an event counted on that edge shows in the next read. The top
       registers each tile event once before it counts it.
   * - ``MAPk`` written while the channel is enabled
     - halves steered from the third ``clk_core`` edge after the register
       changes use the new map, because the tile registers the map and then
       its per-lane selects. Halves in the steering stage before then may
       use either map. Software clears ``MODE.ENABLE`` before it
       changes a map.
   * - ``MODE.ENABLE`` cleared during traffic
     - from the second ``clk_core`` edge after the register changes (it
       changes no later than the edge that raises ``bvalid``), commands and
       write halves leave the TSV side with selects and valid low, and read
       halves are discarded. ``phy_ready`` falls within five ``clk_phy``
       cycles. From Release 1.1 the write lanes are low from the same
       edge (section Failed TSV lanes).
       Halves captured before the second edge still reach the PHY, so a
       burst cut by the close can deliver a lone half. Only a reset makes
       the tile discard read halves up to the next half marked first.
   * - command or write half while ``phy_ready`` is low
     - discarded. The PHY starts commands and write data only while
       ``phy_ready`` is high

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - every tile holds both FIFOs of each pseudo-channel in reset, drives
       its TSV selects and write valid low and its PHY read valid low, and
       lowers ``phy_ready``. All write and read halves and commands in
       flight in the tile are lost. The top clears its error counters.
       Mode and maps are kept.
   * - ``rst_phy_n`` alone
     - the same in every tile, and the top's counters, mode and maps are
       kept
   * - ``rst_cfg_n`` alone
     - the AXI slave enters reset on the fourth ``clk_core`` edge after the
       pin falls, with ``awready``, ``wready`` and ``arready`` low from that
       edge, and drops its outstanding accesses without a response. ``MODE``
       and ``MAPk`` return to their reset values and the counters are
       cleared. With ``ENABLE`` low the tiles close their ports as above,
       but their FIFOs keep running. ``cfg_phase`` is low from the fourth
       ``clk_core`` edge after the pin falls and is first high after the
       twelfth edge after it rises (each one edge later when the first
       synchronizer stage resolves late). The reset passes one register per
       channel slice, so slice ``C`` enters and leaves reset ``C + 1``
       ``clk_core`` cycles after the divider, and a response can still
       appear in the first cycles after the pin falls.

After ``rst_core_n`` or ``rst_phy_n`` falls, ``phy_ready`` is low from the
fourth ``clk_phy`` edge, the edge on which the PHY side enters reset, the
TSV selects, command fields and write valid are low from the fifth
``clk_core`` edge, and ``phy_pcN_rd_valid`` is low from the fifth
``clk_phy`` edge (each one edge later when the first synchronizer stage
resolves late). Items that leave the tile before then are delivered, and
the rest are lost.

After a reset, ``phy_ready`` rises once both FIFOs of both pseudo-channels
run and ``MODE.ENABLE`` is set. Read halves that reach the PHY side before
the first half marked first are discarded, so no torn burst is delivered.

The rise of ``phy_ready`` is counted in ``clk_phy`` rising edges, edge 1
being the first one after the reference below. The channel is enabled and
its maps are loaded. ``rst_cfg_n`` does not reset the tiles, and the channel
stays closed after it until software sets ``MODE.ENABLE`` again, so that
case counts from the write. ``C`` is the channel number.

.. list-table::
   :header-rows: 1

   * - reset
     - counted from
     - earliest edge
     - latest edge
   * - ``rst_core_n``
     - the pin's release
     - 19, and 20 at a fixed phase
     - 23
   * - ``rst_phy_n``
     - the pin's release
     - 19, and 20 at a fixed phase
     - 23
   * - ``rst_cfg_n``
     - the ``clk_core`` edge that takes the address and data of the
       ``MODE`` write that sets ``ENABLE``
     - 8 + 2C
     - 9 + 2C

After either pin rises, the write FIFO's reader is the last to start. The
PHY-side reset ends after edge 12 (two synchronizer stages, eight stretch
cycles, the stretch register and the register that merges both pins), and
the writer's pointer first steps at edge 14. The step crosses into
``clk_core`` through two flops and starts the reader, the core side
registers its ready and passes it back through two flops, and ``phy_ready``
is registered at edge 20. When the ``clk_phy`` edges move by a few ps around
the ``clk_core`` edges, both crossings of this round trip can resolve early,
and ``phy_ready`` then rises at edge 19. The read FIFO's reader runs from
edge 16 or 17, depending on the phase. A ``MODE`` write reaches slice ``C``
``2 + C`` ``clk_cfg`` edges after the edge that takes it, and the tile
registers the enable once and synchronizes it into ``clk_phy`` through two
flops. In zero-delay simulation the rise comes at edge 20 at every fixed
``clk_phy`` phase of the runs ``reset_core``, ``reset_phy``, ``reset_cfg``,
``phase`` and ``slip``. Each crossing on the path can resolve one cycle late
in silicon, three crossings after a pin and one after a write, which gives
the latest edges.

The core side of every tile stays in reset for the first 12 ``clk_core``
edges after either pin rises, so TSV read halves presented at those edges
are not captured and do not reach the PHY.

FIFO slips
----------

A retiming FIFO latches the distance between the synchronized write pointer
and its read pointer, in slots, when its reader starts. It reports a slip
when the distance differs from the latched value in two consecutive reader
cycles, and then latches the new distance. One cycle of synchronizer
jitter is not reported. A writer clock that stops reports one event for
each slot of the stop. The read FIFO's events cross into ``clk_core``
through an event synchronizer, so a ``clk_core`` stop reports at least one
of them. A reader clock that stops reports one event, sometimes two, and
none when the stop lies within one cycle of a multiple of
4 x ``FIFO_DEPTH`` cycles. The other FIFO of the pseudo-channel reports
that stop. A stop of an odd number of cycles counts as the even stop one
cycle shorter or longer. Parity events are not gated by
``MODE.ENABLE``, but words are taken only while ``phy_ready`` is high, so
a closed channel raises no new parity event.

A slip of one slot is not reported when the pointer crossing lies inside
the resolution window of the synchronizer's first stage and the resolution
moves by one cycle against the slip at the same moment. The synchronized
pointer then moves by one cycle where the writer moved by two, and the
distance differs from the latched value in every second cycle only. No
detector that watches the synchronized pointer can tell this slip from
jitter. The latched distance comes from a crossing that may itself have
resolved one cycle late. A distance that is one cycle off is then either a
slip whose crossing now resolves early or an unchanged distance whose
crossing now resolves late. The reader sees the same pointer in each cycle
in both cases, and both deliver every half in order without a gap. The
data therefore do not tell them apart either. Only the latency differs, by one
slot, and the reader has no view of it. Telling the two apart takes a second
copy of the write pointer that crosses half a cycle after the first. That
copy was tried on a copy of the RTL with the jitter check below, where it
reported the slip and no jitter, but it costs about 145 cells a FIFO (580 a
tile), a bank of falling-edge registers in the scan chains and a half-cycle
path, so it is not in the frozen RTL and the case stays a known miss.

The FIFO jitter check (``tests/fifo_jitter.sh``) lists this case as a known
miss at each depth. With the read clock 75 ps after the write clock, the
first stage takes the old value of every pointer bit until the write clock
stops for two cycles and the new value from then on. The reader starts on
the late resolution, and from the fifth read cycle after the stop the
distance differs in every second cycle, with no slip reported while the
latency falls from 4 to 2 cycles. Its twin releases the writer one cycle
later, never stops it and moves the resolution from the new value to the
old one. It keeps a latency of 3 cycles, and the reader's trace of both runs
(reset, synchronized and expected pointer, running, slip and valid) is
equal in each of 800 cycles.

Throughput and latency
----------------------

Each pseudo-channel moves one BL8 burst every two cycles in each direction,
reads and writes back to back. Read latency, from the ``clk_core`` edge that
loads half A into the TSV capture register to the ``clk_phy`` edge that
loads it into the PHY output register, is at most 8 cycles. The design's
bound is 7 cycles, and the latency is 5 to 6 cycles with a fast pointer
crossing. Write latency, from the ``clk_phy`` edge that takes a write half
or command into the PHY input register to the ``clk_core`` edge that drives
it on the TSV side, is fixed from each reset. It is 6 to 7 cycles with a
fast pointer crossing and at most 8 at the crossing's bound.
