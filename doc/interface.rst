Interface
=========

This page gives what you see at the ports and registers of psr_top, and the
ports between its partitions. Everything here is exact enough to verify
from. The frame geometry, the block code and the algorithms are in the
Specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk
     - in
     - Core clock, 943 ps. It may stop between updates.
   * - rst_n
     - in
     - Core reset, active low, asserted asynchronously and released
       through a two-stage synchronizer on clk.
   * - ring_clk
     - in
     - Ring clock, 20 ns, asynchronous to clk.
   * - ring_rst_n
     - in
     - Ring reset, active low, synchronized to ring_clk in the same way.
   * - test_mode
     - in
     - High in every test mode. It bypasses the reset synchronizers and
       holds the test input of every clock gate high.
   * - scan_en
     - in
     - Scan shift enable, high in shift mode.
   * - scan_in[21:0], scan_out[21:0]
     - in, out
     - One pair for each scan chain (see Scan chains).

Every control register has a synchronous reset from its domain's
synchronized reset. The reset synchronizers are the only registers with an
asynchronous reset. Data registers that are always written before they
are read (skid buffer entries, pixel and code stores, FIFO entries) have no
reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - rst_n
     - 16 cycles of a running clk
     - Two synchronizer stages, one reset register in each partition, and
       the pin stage and skid buffers that must be empty before ready rises.
   * - ring_rst_n
     - 4 cycles of a running ring_clk
     - Two synchronizer stages and the ring node's response pipeline.

A reset may start in any cycle and the two resets may overlap in any way.
Neither reset needs the other clock to run. After rst_n rises, renderK_ready
rises at the third rising edge of clk, so the first beat is accepted at the
fourth. After ring_rst_n rises, the first packet that is taken is the one
sampled at the third rising edge of ring_clk, and packets at the first two
edges are ignored.

Render streams
--------------

There are four render streams, k = 0 to 3. Renderer k sends only tiles whose
index is k mod 4.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - renderK_valid
     - in
     - Beat valid.
   * - renderK_ready
     - out
     - Beat accepted when valid and ready are both high. Ready comes from a
       register, gated by a synchronized copy of rst_n that is asserted
       asynchronously. It is low from the fall of rst_n and while the core
       is in reset, so no beat is taken at the edge after rst_n falls.
   * - renderK_data[95:0]
     - in
     - Four pixels. Pixel p is data[24p+23:24p] with red in the top byte,
       then green, then blue.
   * - renderK_tile[10:0]
     - in
     - Tile index, 45 ty + tx. It must be the same on every beat of a tile.
   * - renderK_last
     - in
     - High on the last beat of a tile, which must be its sixteenth.

Beat b of a tile carries tile row b / 2, columns 4 (b mod 2) to
4 (b mod 2) + 3. A tile is the run of beats from the beat after a last beat
(or the first beat after reset) up to and including the next last beat. A
stream moves one beat per cycle when valid stays high.

The hash partition checks every tile. A tile is well formed when all of
these hold, and malformed otherwise:

* it has exactly 16 beats,
* every beat carries the tile index of its first beat,
* the index is k mod 4 on stream k and below 2,025,
* the index is the first one on the stream since reset, or equals k, or
  equals the previous tile's index plus 4.

A malformed tile is neither hashed nor committed. It counts in the error
count, reports unchanged and leaves the stream's frame state as if its index
had been received. A tile of more than 16 beats is ended only by its last
beat.

Frames
------

A stream's frame ends with the tile of its highest index (2,024, 2,021,
2,022 and 2,023 for streams 0 to 3), or just before a tile whose index is k
when the stream has already sent a tile in the frame. The first tile of the
next frame on each stream waits at the hash partition's input (renderK_ready
falls once the pin stage is full) until all four streams have ended the
current frame and every decision of it is made. The frame then closes.
status_done comes within 10 cycles of the last of these beats at the pins:
the last beat of each tile of the frame, and the first beat of each tile
that ends a stream's frame. status_done pulses for one cycle, and the status
ports change to the closed frame's values in the same cycle.

A frame is forced when the force request is pending at the frame's first
tile decision. Taking the request clears it. The request is set by rst_n,
and in the ECO revision also by CTRL.force_changed. In a forced frame every
well-formed tile reports changed and rewrites its hash and its block codes.
Note that a request set after the frame's first decision applies to the next
frame.

Scanout stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - dsi_valid
     - out
     - Beat valid. There is no ready.
   * - dsi_data[95:0]
     - out
     - Four pixels of one block row, in the render beat's format.
   * - dsi_sol
     - out
     - High on the first beat of every line.
   * - dsi_sof
     - out
     - High on the first beat of line 0. Both dsi_sol and dsi_sof are low
       whenever dsi_valid is low.
   * - dsi_credit
     - in
     - High for one cycle for each line that the transmitter has drained.
       Every cycle in which it is high returns one credit.

A line has 90 beats, two for each of its 45 tile columns, west to east. For
line y and tile column tx, the tile is i = 45 (y / 8) + tx. The two beats are
row y mod 4 of blocks 2h and 2h + 1 of tile i, where h = (y mod 8) / 4.
Lines run from 0 to 359 and then start again at 0.

One credit stands for one free line of 90 beats in the transmitter's line
buffer. The composer starts a line only while it holds a credit, and spends
the credit at the line's first beat. Once a line has started, dsi_valid is
high for its 90 beats in 90 consecutive cycles. The credit count is loaded from
DSI_DEPTH during core reset and when CTRL.display_on rises, and never
exceeds 15.

The composer starts lines only while CTRL.display_on is 1. When display_on
falls, the composer completes the line at the ports, and also the next line
when it has already begun to read it. That line starts within 32 clk cycles
of the fall reaching the core, and no other line starts until display_on
rises. The composer then waits at line 0. When display_on rises, scanout
starts at line 0 with dsi_sof.

The transmitter's line buffer must be reset by rst_n as well (see the
integration notes). Software must let the transmitter drain for at least
one line time after display_on falls before it sets display_on again.

Status ports
------------

Every status output is driven from a register on clk and holds the values
of the last closed frame. All are zero after core reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - status_done
     - One-cycle pulse when a frame closes.
   * - status_forced
     - The closed frame was forced.
   * - status_x_min[5:0], status_x_max[5:0]
     - Lowest and highest tile column (tx) of a changed tile.
   * - status_y_min[5:0], status_y_max[5:0]
     - Lowest and highest tile row (ty) of a changed tile.
   * - status_changed[11:0]
     - Number of changed well-formed tiles.
   * - status_errors[7:0]
     - Number of malformed tiles, saturating at 255.

With no changed tile in the frame the four rectangle fields are zero.

Register ring
-------------

The ring node runs on ring_clk. Every register lives in the ring domain, so
an access completes in a fixed number of ring cycles whether clk runs or not
and whether the core is in reset or not.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ring_rx_valid
     - in
     - Packet valid.
   * - ring_rx_data[15:0]
     - in
     - Packet.
   * - ring_tx_valid
     - out
     - Response valid, one cycle for each access.
   * - ring_tx_data[15:0]
     - out
     - Response.

An access starts with a command packet: bit 15 is 1 for a write and 0 for a
read, bits 14 to 8 are zero and bits 7 to 0 hold the address. A write is
followed by exactly one data packet, which is the next packet that arrives.
Packets may arrive in consecutive cycles. When the last packet of an access
is in ring cycle c, ring_tx_valid is high in cycle c + 2 for one cycle with
the register's value (for a write, the value after the write). A command packet
whose bits 14 to 8 are not zero is ignored and gets no response, and the
packet after it is taken as a command. While ring_rst_n is low, packets are
ignored, and ring_tx_valid is low from the first ring_clk edge after
ring_rst_n falls.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x00
     - ID
     - [15:0]
     - 0x5053
     - read
     - Block identifier.
   * - 0x01
     - CTRL
     - [0] display_on, [15] force_changed in the ECO revision
     - 0
     - read, write
     - Scanout runs while display_on is set. Bit 15 is reserved in the
       base revision and requests a forced frame in the ECO revision (see
       ECO revision). Other bits are reserved.
   * - 0x02
     - DSI_DEPTH
     - [3:0]
     - 4
     - read, write
     - Line-buffer depth of the transmitter in lines. Change it only
       while display_on is 0.
   * - 0x03
     - FRAMES
     - [15:0]
     - 0
     - read
     - Frames closed since core reset, wrapping.
   * - 0x04
     - DIRTY_X
     - [13:8] x_max, [5:0] x_min
     - 0
     - read
     - Copy of the status rectangle.
   * - 0x05
     - DIRTY_Y
     - [13:8] y_max, [5:0] y_min
     - 0
     - read
     - Copy of the status rectangle.
   * - 0x06
     - CHANGED
     - [11:0]
     - 0
     - read
     - Copy of status_changed.
   * - 0x07
     - ERRORS
     - [7:0] errors, [15] forced
     - 0
     - read
     - Copy of status_errors and status_forced.

Reserved bits and unused addresses read as zero, and writes to them are
ignored. Read-only registers ignore writes and answer with their value.

The status registers (0x03 to 0x07) are copied from the core through a
four-phase request and acknowledge handshake that the ring node runs
continuously. While clk runs, a change of the core's status shows in these
registers within 20 ring cycles of the change, or of the rise of rst_n, the
rise of ring_rst_n or the restart of clk when that comes later. All five
change in the same ring cycle. While clk is stopped or the core is in reset,
the registers keep their last copy. After ring_rst_n alone they read zero
until the first copy, which shows the core's current values.

CTRL.display_on and DSI_DEPTH reach the core through two-stage
synchronizers as levels. A core reset alone leaves them unchanged.

Order of events that can meet
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A commit and a scanout read on one lane bank in one cycle
     - The commit wins. A scanout read that has lost two grants in a row
       wins the next one. A read of a word in the cycle of its commit
       returns the old word, a later read the new one. Whether a line shows
       a tile before or after its commit is free, but from 100 cycles after
       a changed tile's last beat at the pins, every scanout beat of that
       tile shows its new codes. In the ECO revision the winner follows the
       credit count instead (see ECO revision).
   * - Several updates of one hash word within a few cycles
     - Every update lands. The merge takes each word from the latest write
       of that word, so no update is lost, in any order or spacing.
   * - First tile of the next frame before the current frame closes
     - Held at the hash partition's input until the frame closes.
   * - Ring access during core reset or with clk stopped
     - Completes normally. Control writes act when the core runs again.
   * - Ring reset during a status copy
     - The copy is dropped and restarted after the reset.
   * - Core reset during a status copy
     - The ring node waits for the acknowledge to fall and copies again.
   * - dsi_credit in the cycle a line starts
     - Both count, so the credit count is unchanged.
   * - CTRL.force_changed written close to a frame's first tile decision
       (ECO revision)
     - The frame given under Which frame is forced in ECO revision. Within
       its window of one clk cycle, either that frame or the next one is
       forced, never both.
   * - A second write of force_changed while it still reads 1 (ECO
       revision)
     - It joins the first request, and one frame is forced, which can be a
       frame that began before the second write.
   * - A ring or core reset, or a stop of clk, during a force request (ECO
       revision)
     - As given under Clock stopped and Resets in ECO revision.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 0 to 3
     - u_lane0
   * - 4 to 7
     - u_lane1
   * - 8 to 11
     - u_hash
   * - 12 to 15
     - u_lane2
   * - 16 to 19
     - u_lane3
   * - 20
     - top, clk domain
   * - 21
     - top, ring_clk domain

In shift mode test_mode and scan_en are high and the tester drives clk and
ring_clk at 100 MHz. The chains are stitched after placement, so the RTL
ties scan_out low.

Partition ports
---------------

Both partitions have these ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk
     - in
     - Core clock.
   * - rst_n
     - in
     - Synchronized core reset, registered again inside the partition.
   * - test_mode, scan_en
     - in
     - Test controls.
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - The partition's scan chains.
   * - spare_in[3:0]
     - in
     - Spare inputs for late changes, tied low at the top. The ECO
       revision uses spare_in[0] (see ECO revision).

psr_lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - in_valid, in_ready
     - in, out
     - Render beat handshake from the top's pin stage.
   * - in_data[95:0], in_last
     - in
     - Render beat and its last flag.
   * - dec_valid
     - in
     - Decision for the oldest undecided tile, one cycle. Decisions come in
       tile order, at most one a cycle, and up to eight can wait for their
       tiles' codes.
   * - dec_changed, dec_ok
     - in
     - Commit the tile when both are high.
   * - dec_tile[8:0]
     - in
     - Lane tile number t = index / 4.
   * - rd_valid, rd_ready
     - in, out
     - Scanout read request, a valid and ready handshake. rd_ready may be
       low in any cycle.
   * - rd_tile[8:0], rd_half, rd_row[1:0]
     - in
     - Lane tile t, half h and block row.
   * - rd_data_valid, rd_data[95:0]
     - out
     - Two beats for each request, in consecutive cycles, in request order.
       The first comes at least six cycles after the cycle in which the
       request is taken.

psr_hash
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - sK_valid, sK_ready
     - in, out
     - Render beat handshake of stream K from the top's pin stage.
   * - sK_data[95:0], sK_tile[10:0], sK_last
     - in
     - Render beat, tile index and last flag.
   * - decK_valid, decK_changed, decK_ok, decK_tile[8:0]
     - out
     - Decision to lane K, registered.
   * - st_done, st_forced, st_x_min[5:0], st_x_max[5:0],
       st_y_min[5:0], st_y_max[5:0], st_changed[11:0], st_errors[7:0]
     - out
     - Status of the last closed frame, registered.

ECO revision
------------

The ECO revision changes two behaviours of the base revision. Either change
can be applied without the other, and the delivered ECO revision holds both.
Everything else on this page holds for the ECO revision unchanged, the
minimum reset lengths included.

Scanout reads below two credits (ECO a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a commit and a scanout read meet on one lane bank, the winner depends
only on the composer's credit count. The read wins while the count is below
two, and the commit wins while it is two or more. The base rule, under which
a read wins after it has lost two grants in a row, is removed.

The count is the one that decides line starts (see Scanout stream), in the
same unit. One credit is one free line of 90 beats in the transmitter's line
buffer, held by the composer. The count lies between 0 and 15. Note that it
counts free room, so a count below two means that the line buffer is full or
has one free line at most.

Every arbiter uses the count of two cycles earlier, because the count is
registered once at the top and once at each lane's spare_in[0] pin. You can
follow the count at the ports:

.. list-table::
   :header-rows: 1

   * - Event at the ports
     - Count
   * - dsi_credit high in cycle q
     - One higher from cycle q + 3
   * - dsi_sol high in cycle s
     - One lower from cycle s - 1
   * - Both, with q + 3 = s - 1
     - Unchanged
   * - Core reset, or display_on rising
     - Loaded from DSI_DEPTH

A meeting in cycle m is therefore decided by every credit returned at the
pins up to cycle m - 5 and every line whose dsi_sol came up to cycle m - 1.
On its way the comparison passes the lanes' spare_in[0] pins, where it is 1
in cycle n exactly when the count of cycle n - 1 is below two.

.. list-table:: A commit and a scanout read meeting on one bank in cycle m
   :header-rows: 1

   * - Count in cycle m - 2
     - Granted in cycle m
     - Granted in cycle m + 1
   * - 0 or 1
     - the read
     - the commit
   * - 2 to 15
     - the commit
     - the read

The loser always gets the bank in the next cycle, because a lane issues at
most one scanout read every other cycle and a commit that has won never asks
for the same bank in the next cycle. No request waits longer than that.

At the top's ports the winner shows in two cases only. A read that meets the
commit of the same word returns the old word when the read wins and the new
word when the commit wins. When a line has waited for its credit, the line's
first read lies on the path to its first beat, so dsi_sol comes one cycle
later when that read loses. Every other read of a line is issued at least
nine cycles before its first beat is due, one more than the shortest read
takes, so a lost grant never delays a beat inside a line (Specification,
Scanout composer). In every other case, whether a line shows a tile before or
after its commit is still free, within the bound given under Order of
events that can meet.

Forced refresh (ECO b)
~~~~~~~~~~~~~~~~~~~~~~

CTRL bit 15, force_changed, requests a forced frame (see Frames). Use it
after an ESD reset of the panel. Every well-formed tile of the forced frame
reports changed and rewrites its hash and its block codes, so the panel gets
the whole picture again. The ring request sets the same force request as
rst_n. The frame takes it at its first tile decision, holds it until the
frame closes, and reports it on status_forced.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Access
     - Description
   * - CTRL (0x01)
     - [15] force_changed
     - 0
     - read, write 1
     - Writing 1 requests a forced frame, and writing 0 has no effect. The
       bit reads 1 up to ring cycle c + 4 of its write while clk runs (see
       One request and Clock stopped), and then clears itself.

A write to CTRL also sets display_on from bit 0, so write bit 0 as you want
display_on to be.

**One request.** Let the write's last packet be in ring cycle c. The
request is raised at the ring_clk edge that starts cycle c + 2, which is the
edge of the write's answer, unless the handshake of an earlier request is
still ending. An answer shows force_changed as it stands in the answer's own
cycle. While clk runs and the core is out of reset:

.. list-table::
   :header-rows: 1

   * - Ring cycle
     - Event
   * - c + 2
     - The answer shows force_changed as 1. The core's force request is set
       at the fifth or sixth rising clk edge after this cycle's ring_clk
       edge.
   * - c + 3 and c + 4
     - Answers show force_changed as 1.
   * - c + 5 and later
     - Answers show force_changed as 0.
   * - c + 8
     - The first cycle in which a later request can be raised.

A write answered while force_changed still reads 1 (in cycle c + 4 at the
earliest) joins the first request, even when a frame that began before this
write has already taken it, and no second frame is forced. A write answered
in cycle c + 5, c + 6 or c + 7 makes a new request, which is raised in cycle
c + 8.

**Which frame is forced.** A request goes to the first frame whose first
tile decision comes after the core's force request has been set. Count the
rising clk edges after the ring_clk edge that raises the request. A frame
whose first tile decision starts at the sixth edge or later takes the
request, and a frame whose first decision starts at the fourth edge or
earlier does not. At the fifth edge either that frame or the next one takes
it, depending on the synchronizer (in a simulation without delays, that
frame). In every case exactly one frame is forced.

When the first tile of a frame waits neither at the frame barrier nor behind
other beats, its decision starts at the second clk edge after the edge that
accepts its last beat at the pins. For a request raised after the previous
frame's first tile decision, with well-formed tiles, this gives:

.. list-table::
   :header-rows: 1

   * - Request raised
     - Frame forced
   * - Before the frame's first beat is accepted
     - This frame
   * - Four or more clk edges before the edge that accepts the last beat of
       the frame's first tile
     - This frame
   * - Three clk edges before that edge
     - This frame or the next one
   * - Two clk edges before that edge or later, up to the frame's
       status_done
     - The next frame

A write made while the display is idle therefore forces the next frame, and
a write made during a frame forces the frame after it, unless it joins an
earlier request. A write made between frames forces the next frame unless
that frame's first tile ends within three clk edges of the request. The
core's force request is set at most two ring cycles and six clk cycles after
the write's last packet (about 46 ns), or up to six ring cycles later when
an earlier request's handshake is still ending.

**Clock stopped.** While clk is stopped, a request that the core has not
taken waits in the ring domain and force_changed reads 1. When clk runs
again, the core's force request is set by the fifth rising clk edge. With
well-formed tiles, a frame whose first beat is accepted after the restart
reaches its first tile decision at the 18th edge at the earliest, so the
next frame to start is forced. force_changed clears within four ring cycles
of the restart.

The core's acknowledge keeps its value while clk is stopped. It is high from
the clk edge at which the core takes a request (the third or fourth after
the raise) until the third or fourth clk edge of ring cycle c + 5. If clk
stops in that time, the request is taken as usual and force_changed clears
in cycle c + 5. A second request written after that, while clk is still
stopped, reads 1 but cannot be raised until the acknowledge falls, at the
third clk edge after the restart. It is raised at the third ring_clk edge
after the restart, or at the fourth when the first of them comes within
three clk cycles of the restart, and goes to a frame as under Which frame is
forced, counted from that edge. Its force_changed clears within seven ring
cycles of the restart. The first frame after the restart takes the first
request, and the second request goes to a frame as under Which frame is
forced, which is the second frame when that frame's first tile decision
comes 100 or more clk cycles after the restart.

**Resets.**

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on force requests
   * - ring_rst_n alone
     - force_changed reads 0 after the reset, and the reset never creates a
       request. With clk running and the core out of reset, it keeps every
       request raised four or more clk cycles before ring_rst_n falls, which
       the core has taken by then, and may keep or drop one raised later.
       With clk stopped, it keeps every request after whose raise clk had
       two or more rising edges before it stopped, because such a request
       waits in the core's synchronizer. After exactly one edge the request
       may be kept or dropped (a simulation without delays keeps it). A
       request kept while clk is stopped forces the first frame after clk
       runs again. A write whose answer the reset suppresses makes no
       request. Every other request that still waits for the core when the
       reset acts (clk stopped before the raise, the core in reset, or an
       earlier handshake still ending) is dropped. A request dropped while
       the core is in reset loses nothing, because the core reset forces
       the same frame. In the other cases, write the request again after
       the ring reset. A rewrite made while clk is still stopped joins a
       kept request, and one made after clk runs again can force one more
       frame.
   * - rst_n alone
     - The first frame after the core reset is forced by the reset itself,
       as in the base revision. Count the rising clk edges from the rise of
       rst_n to the ring_clk edge that raises a request, with 0 for a
       request raised before the rise. A request raised at 15 edges or
       fewer goes to the reset's frame, so no other frame is forced for it. A
       request raised later goes to the frame given under Which frame is
       forced. When the renderers send from the first cycle that they can,
       the reset's frame makes its first tile decision at the 21st edge, so
       a request raised at 17 edges or more forces the second frame as well,
       and one raised at 16 edges forces either the first frame alone or
       both. For a write whose last packet is in ring cycle c,
       force_changed reads 0 from cycle c + 5, or from the third or fourth
       ring cycle after rst_n rises when that is later. When the write's
       last packet is in a ring cycle that starts before rst_n rises, that
       is at most five ring cycles after the rise.
   * - Both together
     - force_changed reads 0, and the first frame after the core reset is
       forced.

Partition ports in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ECO connects one spare input. The others stay tied low.

.. list-table::
   :header-rows: 1

   * - Partition
     - Port
     - ECO revision
   * - psr_lane
     - spare_in[0]
     - 1 when the credit count of the previous cycle is below two (ECO a),
       the same on all four lanes.
   * - psr_hash
     - spare_in[0]
     - A one-cycle pulse that sets the force request (ECO b).
