Three RTL defects of release 1.1
================================

Three defects of release 1.1's RTL were seen at the ports of psr_top in
the ECO revision. Each is mended at its cause in the base RTL, carried
into the ECO revision by the unchanged ECO patches, and covered by a bench
check that fails on release 1.1's RTL (commit 7c96f27) and passes on the
mended RTL (commit 6be6a4f and later). The lines below are the bench's own,
from ``signoff run signoff/psr_top.toml --only design,bench`` on each RTL.

A tile lost after a core reset
------------------------------

The hash store takes a tile's new CRC a few cycles after its decision, but
the lane commits the tile's two words only once its encoder has coded the
last block and the decision has arrived, up to 23 cycles after the last
beat at the pins. A core reset in between empties the lane's commit queue
and keeps the hash store. The forced first frame after the reset rewrote
only its own tiles, so a tile that it did not hold reported unchanged the
next time it was sent, and scanout kept its old codes for good.

Each stream of the hash partition now keeps a trust mark that the core
reset clears (psr_hash_stream, trusted_word). A well-formed tile above it
reports changed whatever its CRC, and a changed tile one word above it
raises it (Specification, Reset and force). The resets run repeats the
failing sequence with tile 65 on stream 1 and a reset 2, 4, 10, 19 and 22
clk edges after the edge that takes its last beat. On release 1.1's RTL,
with n = 10::

   ERROR [77141643] frame 77 status: forced 0 x 0..0 y 0..0 changed 0 errors 0, expected forced 0 x 0..41 y 0..1 changed 20 errors 0
   ERROR [78483532] line 8 beat 40 (tile 65): dsi_data a7e752a2e34aa2e34a9cdf42, expected e71418e71418e71418e71418

A sweep of n from 1 to 25 on that RTL showed the wrong picture for n = 4
to 19 exactly. With n = 2 and 22 the picture was right and only the count
differed, since the mark now also reports the tile changed there.

A pause inside a scanout line
-----------------------------

The composer kept four answer beats a lane and issued a read only while at
most two were reserved. The lane of band_base mod 4 serves column 44 of
one line and columns 0 and 4 of the next, so column 4's read waited for
column 44's beats to leave and was issued eight cycles before its beats
were due, the whole read latency. When it met a commit on its bank and
lost, its beats came a cycle late. Release 1.2 mended it with six entries
a lane (ANSWER_ENTRIES). Release 1.3 keeps four, and lets a lane's next
column count as free while it leaves (column_leaving, runs/top_cells.rst,
Release 1.3). With either, every read of a line but the first of a line
that waited for its credit is issued at least nine cycles before its
first beat is due (``make read-lead``); the reads that come only nine
cycles ahead are those of a waiting line's first columns, whose beats
follow the first read's. The bench now fails at the first cycle
without dsi_valid inside a line in every run, and the credits run ends
with two full frames of changed tiles at DSI_DEPTH 15 with each credit back
within four cycles. On release 1.1's RTL::

   ERROR [84514017] dsi_valid low inside line 4 after 8 of its 90 beats
   ERROR [92153260] dsi_valid low inside line 94 after 8 of its 90 beats

The ECO a bench aims each commit of its column sweeps at the column's read,
whose delay after column 0 changed with the deeper queues: the walk now
reads columns 0 to 14 a cycle apart and waits for answers only from column
15. With the old delays the sweeps of columns 10 and 11 missed their
meetings, and eco/a/bench.patch now holds the new ones.

A render beat taken in reset
----------------------------

The core reset synchronizer asserts its output at once, but renderK_ready
was a register that the pin stage cleared only at the next clk edge, where
the beat was taken and then dropped. Ready is now that register ANDed with
a second synchronizer of rst_n (u_ready_reset), placed by the render pins,
which drives nothing else. The bench fails when a beat is taken at a clk
edge with rst_n low, and the resets run ends with four core resets 90 to
880 ps after an edge while a beat is offered. On release 1.1's RTL::

   ERROR [1105667] render0 beat taken while rst_n is low

and the same for render1 to render3 and for each of the four resets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL
     - Mended RTL
   * - Bench, base (seven runs)
     - fail (resets, credits)
     - pass, 11 of 11 items
   * - Bench, ECO a and b (twelve runs)
     - not run with the new checks
     - pass, 16 of 16 items; ECO a alone 13 of 13
   * - Mutants (psr_top, psr_hash, psr_lane)
     - pass
     - pass; the one survivor in the new logic (the trust mark's load
       condition held at 1) is caught by the resets run's new steps
   * - Four-state check (``make xcheck``)
     - pass
     - pass, both reset orders
   * - Frame cycles of the workload
     - 8,120
     - 8,120

The layout figures of the mended design are in runs/make_signoff.rst
(Release 1.2).
