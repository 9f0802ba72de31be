Caruaru-PSR specification
=========================

Caruaru-PSR keeps the compressed frame of a 360x360 AMOLED panel while the
display engine and DRAM sleep. Four tile renderers of the always-on
compositor send 8x8 RGB888 tiles. The hash partition computes a CRC-32 of
every tile, compares it with the stored one and tells the tile's lane
whether it changed. Each lane encodes its tiles into 64-bit block codes,
writes the codes of changed tiles into its four SRAM banks, and decodes
block rows for scanout. The top composes the scanout stream to the DSI
transmitter and holds the register ring. The ports and registers are given
in Interface.

The block runs in ASAP7 at 943 ps (1.06 GHz) on clk, with a 50 MHz register
ring on ring_clk. A full frame of 2,025 tiles takes 8,112 cycles on the
busiest stream while scanout runs at one beat per cycle.

Frame geometry
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Tiles
     - 45 x 45 = 2,025, index i = 45 ty + tx
   * - Lane of a tile
     - i mod 4, which is also (ty + tx) mod 4 because 45 mod 4 = 1
   * - Lane tile number
     - t = i / 4 (0 to 506 on lane 0, 0 to 505 on lanes 1 to 3)
   * - Beats per tile
     - 16; beat b is tile row b / 2, columns 4 (b mod 2) to 4 (b mod 2) + 3
   * - Blocks per tile
     - Four 4x4 blocks, 0 top left, 1 top right, 2 bottom left, 3 bottom
       right. Blocks 0 and 1 are complete after beats 6 and 7, blocks 2 and
       3 after beats 14 and 15.
   * - Pixel n of a block
     - Raster order, n = 4 row + column
   * - Scanout
     - 360 lines of 90 beats, 32,400 beats a frame

Encoder
-------

Each block is coded as one 64-bit word: endpoint e0 in RGB565 at [63:48],
endpoint e1 at [47:32], and the 2-bit index of pixel n at [2n+1:2n].

Every lane forms CANDIDATES endpoint pairs (hi, lo) per block, each channel
8 bits wide:

.. list-table::
   :header-rows: 1

   * - Candidate
     - hi
     - lo
   * - 0, bounding box
     - per-channel maximum
     - per-channel minimum
   * - 1, luma extremes
     - the pixel of largest R + 2G + B, lowest n on a tie
     - the pixel of smallest R + 2G + B, lowest n on a tie
   * - 2, inset box
     - max - (max - min) / 16 per channel
     - min + (max - min) / 16 per channel

All divisions in this document round down. A pair becomes e0 = quantize(hi)
and e1 = quantize(lo), with R5 = R / 8, G6 = G / 4 and B5 = B / 8. The
palette is built from the expanded endpoints, where a 5-bit value v expands
to 8 v + v / 4 and a 6-bit value to 4 v + v / 16. For each channel, with
a from e0 and b from e1:

.. list-table::
   :header-rows: 1

   * - Index
     - Color
   * - 0
     - a
   * - 1
     - b
   * - 2
     - (2a + b + 1) / 3
   * - 3
     - (a + 2b + 1) / 3

The distance of a pixel to a palette color is the sum of the absolute
differences of its three channels. Each pixel takes the index of the nearest
color, the lowest index on a tie. A candidate's error is the sum of its
sixteen smallest distances. The candidate with the smallest error is coded,
the lowest candidate number on a tie.

CANDIDATES is a parameter of psr_lane in the range 1 to 3, set by its
default. It changes the lane's size, never its throughput. The chosen value
and the cell counts that decided it are in the runs table.

Scanout decodes a code with the same palette. An output pixel is the
palette color of its index in RGB888.

Hash store and decisions
------------------------

The CRC is the standard reflected CRC-32 (polynomial 0x04C11DB7, initial
value and final XOR 0xFFFFFFFF) over the tile's 192 bytes. The bytes are
taken in beat order, and within a beat from data[7:0] to data[95:88].

Hash word w = i / 4 holds the CRC of tile i in slot i mod 4 at bits
[32s+31:32s]. Word w lies in bank w mod 2 at address w / 2, so the 507
words fit in two banks of 256. A tile's slot is only ever written by its
own stream.

At a tile's first beat the hash partition reads the stored word. When the
CRC is final it compares the tile's slot, registers the decision at the
partition output, and queues an update when the tile is changed and well
formed. The decision is changed when the frame is forced or the CRC differs
from the stored one.

An update is a read-modify-write, because the SRAM has no bit mask. The read
data is registered at the SRAM pins. The merge stage merges every queued
update of the word into the registered word in one cycle and writes it
back. A read of a word waits while an earlier read of the same word is on
its way to its merge, and every update of that word that is queued by the
merge joins it. So a read never overlaps a write of the same word, and no
bypass from later stages is needed. Updates of one word from different
tiles may come in any order and spacing (for example tiles 40, 49 and 42,
whose words are 10, 12 and 10) and none is lost.

Each bank serves the merge write first, then an update read, then a compare
read. Compare reads are taken in turn among the streams, and one read
serves every stream that waits on the same word. A tile whose stored slot
has not been read by its decision is reported changed, which is safe
because it only rewrites the same hash and codes. When every stream sends
tiles of 16 beats, every compare read arrives before its decision, so a
well-formed tile is reported changed exactly when the frame is forced, the
tile is above its stream's trust mark after a core reset (see Reset and
force), or its CRC differs from the stored one.

Every decision goes to the tile's lane with the lane tile number t and a
well-formed flag. The frame's accumulators count every changed well-formed
tile, extend the dirty rectangle to its column and row, and count every
malformed tile.

Lane banks
----------

A lane keeps two words of 128 bits for each lane tile. Word 2t + h holds
block 2h at [63:0] and block 2h + 1 at [127:64], and lies in bank
{t[0], h} at address t / 2. Lane 0's tile 506 lands at address 253.

Codes wait in the commit queue until the tile's decision arrives. Both words
of a changed, well-formed tile are written. Other tiles are dropped.

Each bank has one port. A commit wins a conflict with a scanout read, except
that a read that has lost two grants in a row wins. The condition comes from
one signal, scanout_first, so that it can be changed late. In the ECO
revision scanout_first comes from the lane's spare_in[0], and a read wins
whenever the credit count is below two (see ECO revision).

A scanout read names t, h and a block row. The lane reads word 2t + h and
returns two beats, the row of block 2h and then the row of block 2h + 1.

Scanout composer
----------------

The composer walks each line in column order and issues one read for each
column to the lane of the column's tile, so that a lane serves every fourth
column. Each lane's answers land in a queue of four beats (two columns) in
the top's read port, and the composer takes the beats from the four queues
in column order into dsi_data.

A read takes its two beats of room in the queue when it is issued. Its first
beat lands at least seven cycles after the issue and can leave eight cycles
after it, and a read that loses its bank to a commit takes one cycle more. Inside a line one beat leaves every
cycle, so the next column of each lane leaves within the next nine beats
unless the line ends first. Such a column's two entries count as free for
the lane's next read (column_leaving), since both beats leave no later than
a new beat could land in their entries. Each lane can then hold three
columns' reads at once with room for two.

The lane of column 44 of a line also serves columns 0 and 4 of the next
line in the same band. With room for only two columns' reads, column 4 would
be issued only once column 44 had left, eight cycles before its beats are
due, and a lost grant would then stop dsi_valid inside the line. With
column_leaving, every read of a line but the first of a line that waited
for its credit is issued at least nine cycles before its first beat is due
(``make read-lead`` measures this on every bench run).

Decision latency
----------------

A well-formed tile's decision reaches its lane within eight cycles of its
last beat at the pins unless it waits at the frame barrier. Five registers
lie on the path:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
   * - 1
     - top pin register
   * - 2
     - hash input register
   * - 3
     - CRC register holding the final CRC
   * - 4
     - decision register at the hash output
   * - 5
     - lane input register

The three spare cycles cover the fork at the pin stage and the partition
boundaries. An assertion in psr_top checks the bound on every tile. It can
also fire on a malformed tile of fewer than 16 beats, which the bound does
not cover.

Reset and force
---------------

Control registers have a synchronous reset, because no ASAP7 scan flop
has an asynchronous one, and data registers that are written before they
are read have none. Each partition registers the synchronized reset once at
its pin. The pin stage gates each render ready register with a second
synchronized copy of rst_n (u_ready_reset), which is asserted at once,
because a reset may start between two clk edges and the ready register
would clear only at the next edge, where a beat would be taken. The copy
stands by the render pins and drives nothing else.

A core reset alone empties every pipeline and queue, drops the tile in
flight on every stream, returns every stream to its first tile and sets the
force request. The hash store and the banks keep their contents, but
neither can be trusted. The hash store takes a tile's new CRC a few cycles
after its decision, while the lane commits the tile's codes up to 23 cycles
after its last beat, so a reset in between leaves a new CRC beside old
codes. The first frame after a core reset is therefore forced, and beyond
that every stream of the hash partition keeps a trust mark, cleared by the
reset: the highest tile up to which the stream's tiles, in order k, k + 4,
k + 8 and so on, have all been rewritten since the reset. A well-formed
tile above its stream's mark, or any well-formed tile while the mark is
clear, is reported changed whatever its CRC, and is rewritten. A
well-formed tile that is reported changed raises the mark to its own index
when that index is k with the mark clear, or the mark plus 4. Every frame
after the first starts at tile k, so the first frame that runs to a
stream's highest tile makes all of its hashes trusted again, whatever the
first frame after the reset held. A tile that the reset caught between its
hash update and its commit is thus rewritten the next time it is sent.
The credit count is loaded from DSI_DEPTH and the composer restarts
at line 0 with dsi_sof once display_on is set. The ring domain is not
touched.

A ring reset alone returns CTRL and DSI_DEPTH to their reset values, which
stops scanout as a fall of display_on does (Interface, Scanout stream: the
line at the ports, and the next line when its reads have begun, still go
out), and clears the status copies until the next copy. The core is not
touched.

In the ECO revision CTRL.force_changed sets the same force request as a
core reset, through a handshake between the two domains (see ECO revision).

The core takes display_on as 0 while the ring domain is in reset. The ring
domain's synchronized reset reaches the core through a two-stage
synchronizer, so display_on is held off from two cycles after ring_rst_n is
asserted until two cycles after the ring domain leaves reset. CTRL and
DSI_DEPTH are reset only at a ring_clk edge, and without this gate a core
reset that ends first would let the composer start a line from their
power-up state.

Clocks and test
---------------

Clock gates (ICGx*_ASAP7_75t_R behind psr_clock_gate) gate the tile store,
the index stage, the commit queue, the scanout decoder, the CRC engines and
the composer. In the hash partition they also gate each stream's input
entries, each bank's read data register, each stream's compare slot and
its update queue entry, each on its own load condition. The main input
entry loads only when a beat enters it and holds while it is empty. Their
test input is held high by test_mode. Synchronizers use psr_sync and SRAMs
psr_sram.

Each SRAM's clock passes through a gate of its own inside psr_sram, enabled
by the SRAM's chip enable, so the macro is clocked exactly in the cycles
that access it. A lane bank's enable is commit_request or read_request,
which equals its old grant term because the arbiter grants one of them
whenever either is asserted. Between accesses rd_out keeps the last word
read, and it is used only in the cycle after a read. In shift mode
test_mode holds the gates open, as the SRAM clock ran before. The SRAM
view charges the energy of its clock pin on every edge, enabled or not, so
in this view the gate saves all of it in idle cycles. An SRAM whose clock
energy depends on its enable would save part of that inside, and the saving
of the gate would then be smaller.

The tree builder would give the SRAM gates a macro tree of their own,
clocked well before the registers. The flow takes them off clk while the
tree is built, then places each beside its SRAM's clock pin and drives it
from two levels above the nearest register leaf, so the SRAM leads the
registers by about one stage. That lead covers most of its 50 ps hold
time.

The top delivers each partition's clock pin about 200 ps early, which is
the partition's own insertion delay, so interface registers on both sides
see the same edge. Each partition keeps 6 ps of hold margin for flat timing.

The top times each partition by its views (Liberty written one corner per
session). A view holds one delay an arc, close to the partition's latest
path, so the top derates the views' arcs early by 0.86 where its own cells
get 0.95. On the partitions' final layouts (``scripts/view_arcs.py``), an
output with one register behind it is reached at 0.864 to 0.97 of its
view's arc, 0.87 to 0.89 at the median, and an output behind several
registers can come earlier still (a lane's rd_ready at 0.71 of its arc at
SS). Flat timing is therefore the judge of hold across the boundaries.

The top's registers are clocked from taps along the channels: five along
the north channel, five along the south channel and one in each vertical
channel that holds registers. A repeater chain in the channels feeds each
tap from the clk port, and a local tree grows below every tap. The taps are
balanced to each other at the fast and the slow corner together: a tap
takes pad buffers ahead of its tap buffer while one more brings the worse
corner's error down. A pad buffer's delay doubles from the fast corner to
the slow one, while a trunk repeater, which drives 80 um of wire, grows by
about half, so a balance at one corner alone leaves the padded taps late or
early at the other. The partition pins hang on a branch of their own,
which runs from the clk port along the south channel, and each pin's buffer
is fed from the branch repeater nearest to it. The pins are then balanced
against the taps' registers in the same way, each against its own view's
insertion delay at both corners. A single tree over the whole die is not used,
because its upper levels run straight across the partitions, where the top
has only vertical M7, and at global route they went round through the
channels and arrived several hundred picoseconds late. The ring clock's
registers hang on taps of their own in the same way, and clock gates get
taps separate from the registers that they share a region with.

The core reset synchronizer stands in the vertical channel east of the
hash partition, with its test bypass, because its output resets the pin
stage and every partition across the whole die. Its input is the raw
reset, which has no timed path.

Floorplan
---------

The five partitions stand in one row under the top's north edge, in the
order u_lane0, u_lane1, u_hash, u_lane2, u_lane3, with a channel of about
12 um on every side. The north channel holds the render pin stage, the
south channel carries the scanout links to the composer below the hash
partition, and the ring node sits in the west channel beside the ring pins.
Over the partitions the top routes only on M7, which runs vertically, so
every horizontal top-level net must fit in a channel.

The outlines come from the first synthesis and placement, at the
utilization of the requirements. A partition's utilization is its
standard-cell area after placement (taps included, fill excluded) over its
core less the SRAM footprints. The outlines below are fixed with the RTL
freeze, and the flow and the checks read them from the flow settings.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - SRAM area
     - Utilization target
   * - psr_lane
     - 0 0 71.712 176.04
     - 1.08 1.08 70.632 174.96
     - 5,618 um2
     - 48%
   * - psr_hash
     - 0 0 47.952 176.04
     - 1.08 1.08 46.872 174.96
     - 2,809 um2
     - 46%
   * - psr_top
     - 0 0 399.6 199.8
     - 1.08 1.08 398.52 198.72
     - none of its own
     - 

The height of 176.04 um is two SRAMs (168 um) with their keep-outs and the
core margins. The top's height is one partition and two channels of
11.88 um, and its width is twice its height, which leaves 10.8 um for each
of the six vertical channels. Every channel is therefore below the 12 um
limit of the requirements. The channel target is kept just below 12 um
because the partitions snap to the routing grid.

In a lane the four SRAMs stand in two columns of two, flush with the west
and east core edges. The west column is mirrored (MY) so that the pin edges
of both columns face the logic column between them. No SRAM is rotated.
Banks 0 and 2 are in the west column and banks 1 and 3 in the east one. The
render and decision pins are on the north edge and the scanout port is on
the south edge, with the clock, reset, test, scan and spare pins, because
the SRAM columns cover both side edges. The hash partition stacks its two
SRAMs in its west column (MY). Its render pins use the north edge and the
upper parts of both side edges, since 440 pins do not fit on 48 um.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Rails and straps
     - Share of the 3% static drop
   * - partitions
     - M1 and M2 rails, M5 straps at 4.32 um, M6 straps at 8.64 um in a lane
       and 4.32 um in the hash partition, power pins on M6
     - 1.0%
   * - top
     - M1 and M2 rails, M7 straps over the partitions and in the vertical
       channels, M8 and M9 mesh, M8 straps over the horizontal channels
     - 2.0%

A partition of width W is cut into n = ceil(W / 40 um) equal slices. The
top crosses it with a 0.544 um VDD strap on M7 at every quarter slice,
k W / 4n from its west edge for k = 1 to 4n - 1, with VSS 1.92 um east of
each, the same in every copy. That gives VDD every 8.96 um in a lane and
every 5.99 um in the hash partition. Each partition's sign-off is fed only
at the straps in the middle of its slices (x = 17.92 and 53.76 um in a
lane, 11.968 and 35.968 um in the hash partition) where they cross its own
M6 straps, so its drop along M6 is counted as if the other straps were
absent. Each vertical channel has one pair of the same straps, 3 um either
side of its middle. The kit allows M7 no wider than 0.64 um. The rail vias
under the M7 straps keep six columns of cuts, so that the channels keep M3
tracks for pin access.

The M8 and M9 mesh has 2 um straps, the kit's widest, every 40 um per net,
VDD at 10 um and VSS at 30 um from the die origin. The mesh leaves no VDD
strap over the north channel and no VSS strap over the south one, so each
of those channels gets one M8 strap of that net in the space that the mesh
leaves there. The top is fed at M9 points on a 40 um grid, where the mesh
straps of a net cross, and the channel straps carry no feed point. Each
SRAM is taken as 1.2 mW.

The hash partition's first VSS strap of the top crosses it over its SRAM
column, so the current of the logic beside that column runs along M6 to it.
Its M6 straps are therefore twice as dense as a lane's.

ECO revision
------------

The two functional ECOs are patches on the routed databases of the frozen
design. The changed RTL holds the logic described here, and the ECO scripts
build the same logic from new registers, the spare gates, the tie cells and
the spare inputs listed in ECO sites. What the ECOs change at the ports is
given in Interface, ECO revision. The two use separate cells, spare gates
and spare inputs, so either can be applied without the other.

Lane arbiter (ECO a)
~~~~~~~~~~~~~~~~~~~~

The top compares the composer's credit count (credits in
psr_top_composer) with two and registers the result in a new register,
credits_low. credits_low drives spare_in[0] of the four lanes in place of
their tie cells. Each lane registers spare_in[0] again in a register of its
own, also named credits_low, which becomes scanout_first of its four bank
arbiters. An arbiter then grants:

* the read, when it is requested and either no commit is requested or
  scanout_first is set,
* the commit, when it is requested and the read is not granted.

The lost-grant count of each arbiter (two registers) is removed with its
logic, because nothing reads it once scanout_first comes from the pin.
ECO sites names the net that carries the old condition, or its inverse, in
each bank, and the ECO moves that net's loads to credits_low. The kit's scan
flops have only an inverted output (QN), so the new register gives the
inverse of scanout_first. A net that carries the inverse (lost != 2) is
driven from QN directly, and one that carries lost == 2 through a spare
inverter. In the routed lane all four nets carry the inverse, so no
inverter is needed.

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - Clock
     - Reset
     - Next value
   * - credits_low
     - psr_top
     - clk
     - 0 in the composer's reset
     - 1 when the credit count is below two
   * - credits_low
     - psr_lane
     - clk
     - 0 in the lane's reset
     - spare_in[0]

The count is sampled in every cycle, and an arbiter decides in cycle m with
the count of cycle m - 2, in all four lanes alike. The count itself trails
the ports by the composer's own registers (see Interface, ECO revision).

The path from the top to the lanes is a partition input like any other and
is timed at SS and FF in both modes. It starts at the top's credits_low,
which stands in the south channel beside the credit count (about
x = 200 um) on the count's clock tap. A buffered net in the south channel
takes it to the four pins on the lanes' south edges, about 165 um to
u_lane0 and u_lane3 and about 80 um to u_lane1 and u_lane2. It ends at the
lane's credits_low. The lane's input budget applies: 500 ps outside the
lane for the top register's clock-to-output and the wire, 415 ps inside
for the pin-to-register path after uncertainty, and a minimum input delay
of 30 ps for hold. Flat timing checks the whole path. Inside the lane,
credits_low stands where the eight lost-grant registers stood, beside the
arbiters and about 30 um from the pin, on the same clock leaf. Its paths
through the four grant cones to the SRAM pins take the place of the paths
from the lost-grant registers. The spare inputs are constrained in every
mode already, so no constraint changes.

Forced refresh (ECO b)
~~~~~~~~~~~~~~~~~~~~~~

The request goes from CTRL.force_changed in the ring node to the hash
partition's force request in four steps:

1. A CTRL write with bit 15 set sets force_changed.
2. The ring node raises refresh_request, a level on ring_clk.
3. The top's core side synchronizes the level to clk, answers with the
   level refresh_acknowledge and sends a one-cycle refresh_pulse to
   spare_in[0] of u_hash.
4. The hash partition registers spare_in[0] in refresh, which sets its force
   request.

refresh_request and refresh_acknowledge form a four-phase handshake, and
both reset to 0. The ring node raises the request only while it sees the
acknowledge low and lowers it when it sees the acknowledge high. The
acknowledge follows the synchronized request. The pulse is sent when the
core sees the request high while its acknowledge is still low, so an idle
or falling request never makes one. A reset of either side returns that
side to idle, and the other side then completes its half of the handshake
without starting a new one. No request crosses as a toggle, which a ring
reset could turn into a new request (Design review, S5).

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - Clock
     - Reset
     - Next value
   * - force_changed (CTRL[15])
     - psr_top, ring node
     - ring_clk
     - 0 in the ring reset
     - 1 on a CTRL write with bit 15 set, else 0 when refresh_request and
       the seen acknowledge are both 1, else unchanged
   * - refresh_request
     - psr_top, ring node
     - ring_clk
     - 0 in the ring reset
     - 0 while the seen acknowledge is 1, else 1 when the next value of
       force_changed is 1, else unchanged
   * - Acknowledge synchronizer, two stages (psr_sync)
     - psr_top, ring node
     - ring_clk
     - none
     - refresh_acknowledge
   * - Request synchronizer, two stages (psr_sync)
     - psr_top
     - clk
     - none
     - refresh_request
   * - refresh_acknowledge
     - psr_top
     - clk
     - 0 in the core reset
     - synchronized request and ring_ready
   * - refresh_pulse
     - psr_top
     - clk
     - 0 in the core reset
     - synchronized request and ring_ready and not refresh_acknowledge
   * - refresh
     - psr_hash
     - clk
     - 0 in the partition's reset
     - spare_in[0]
   * - force_request (existing)
     - psr_hash
     - clk
     - 1 in the partition's reset
     - 1 when refresh is 1, else 0 at the frame's first tile decision, else
       unchanged

Bit 15 of a CTRL answer is the next value of force_changed, as bit 0 is
that of display_on, so the answer to a write shows its own request.

The frame still takes the force request at its first tile decision and
holds it to the frame's end (Design review, S2). A pulse in the cycle of a
first tile decision sets the request again after the take, so it goes to
the next frame, and the frame that decides in that cycle gets the value
that the request had before.

The core side takes the request only while ring_ready is 1, the
synchronized ring reset that already holds display_on off. The ring
registers are reset only at a ring_clk edge, so a core that leaves reset
first would otherwise read the power-up state of refresh_request as a
request (Design review, S6). ring_ready falls two or three clk cycles
after ring_rst_n is asserted, which is why a ring reset asserted within four
clk cycles after a request is raised may drop it. The acknowledge
synchronizer has no reset, like every psr_sync, so after a ring reset the
ring node still waits until it sees the core's acknowledge low before it
raises a new request.

Nothing on the core side changes while clk is stopped. ring_ready cannot
fall, the request synchronizer keeps what it last sampled and
refresh_acknowledge keeps its value. A request that entered the
synchronizer before clk stopped therefore reaches the core when clk runs
again, even if a ring reset has lowered refresh_request meanwhile. An
acknowledge that was high when clk stopped stays high, so the ring node
raises no further request until clk runs again and the acknowledge falls.
Both cases are left to the handshake, because at worst they force one frame
more than software expects, and Interface, ECO revision gives their
outcomes.

A core reset clears refresh_acknowledge and refresh_pulse and sets the
force request, so a request that the core had taken, or whose pulse was on
its way, is covered by the reset's own force. When refresh_request is high
as the core leaves reset, the core takes it within four clk cycles. That
sets the force request once more, long before the first tile decision after
the reset (at the 21st clk edge after rst_n rises at the earliest), so the
same frame is forced and no later one. A request raised after rst_n rises is
an ordinary request. It joins the reset's frame only when the force request
is set before that frame's first tile decision, which holds for a request
raised within 15 clk edges of the rise. A later one can force the next
frame as well, as given under Resets in Interface, ECO revision.

The latencies follow from the registers. refresh_request rises at a ring_clk
edge. The first rising clk edge after it, or the second when the
synchronizer resolves late, takes it into the first stage. The second stage
follows one edge later, refresh_acknowledge and refresh_pulse one edge
after that, refresh in the hash partition one edge later and the force
request at the fifth or sixth edge. The acknowledge rises within four clk
cycles, well before the next ring_clk edge, so the ring node sees it at its
second edge after the request rose and lowers force_changed and
refresh_request at the third.

The ring-side registers stand beside display_on, at about (172, 171) in the
vertical channel between u_lane1 and u_hash (x = 165.0 to 175.8 um), and the
core side beside the core side of the status handshake, about 7 um above
display_on in the same channel, each on the clock tap of its neighbours.
refresh_pulse drives a buffered net of about 200 um down the channel west of
the hash partition to spare_in[0] on its south edge. That path is a
partition input like any other, with the same budgets as the lane input of
ECO a, and it is timed at SS and FF. Inside the hash partition, refresh
stands about 31 um from the pin, beside spare group 1, which gives its pin
buffer and its reset gates, on the clock leaf of its neighbours. Its output
runs about 75 um north to group 3 beside the force request. The request and the acknowledge cross between the clocks under the
existing bound of 943 ps in each direction, without hold, so the constraints
do not change.

Cost of the changes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ECO a
     - ECO b
   * - psr_top
     - 1 register, about 3 gates for the compare and the reset, about 5
       buffers on the net to the lanes. 4 tie cells removed.
     - 8 registers (4 on ring_clk, 4 on clk), about 14 gates (up to 11
       from the north spare group, the rest new), about 3 buffers on
       refresh_pulse. 1 tie cell removed.
   * - psr_lane
     - 1 register, about 2 gates, 1 buffer. Removed: 8 registers, 4 half
       adders and about 12 gates of the lost-grant counts.
     - none
   * - psr_hash
     - none
     - 1 register, about 4 gates for its reset and the set of the force
       request, 1 buffer.

With both ECOs the top changes about 40 cells and no partition more than 30,
against the limit of 300 at each level. The registers are new cells, because
the spare groups hold none. The gates come from the spare group nearest to
each change: the top's south group beside the credit count for ECO a, the
lane's group 0 beside the arbiters, and the hash partition's group 1 beside
spare_in[0] and group 3 beside the force request. For ECO b the nearest group is the top's north group,
which stands in the north channel above the hash partition, about 50 um from
the ring node's registers. It holds 11 gates (two each of NAND2, NOR2 and
INV, and one each of BUF, AOI21, OAI21, AO22 and XOR2), and ECO b needs
about 14, so the gates that it cannot cover are new cells placed beside the
registers. The west group is not used, because it stands about 240 um away.
Each new register joins the clock leaf and the scan chain of its neighbours.
The lane's chains lose the eight lost-grant registers and gain credits_low,
so the scan order files of the ECO revision give the chains as they then
stand.
