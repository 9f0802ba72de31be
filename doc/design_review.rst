Design review
=============

The plan was reviewed before design work, and a second time later, by
working concrete cases through it. Every finding below held for the plan as
it then stood. The table gives the failing case, its severity, what the
design does about it and the test or run that shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With back-to-back frames, lanes 1 to 3 start frame N+1 while lane 0
       still finishes frame N, so a frame closed after 2,025 decisions
       mixes tiles of two frames into its rectangle and counts, and a force
       request taken at frame done misses tiles of the forced frame.
     - high
     - A frame barrier at the hash partition's input holds the next frame's
       first tile on each stream until all four streams have ended the
       frame and its last decision is made. One set of accumulators and
       one force flag serve all lanes.
     - Bench run frames (skewed renderers, status per frame against the
       model).
   * - R2
     - A core reset between a changed tile's hash update and the commit of
       its second word leaves the new CRC with old blocks, and the tile
       then reports unchanged for good.
     - high
     - rst_n sets the force request, so the first frame after a core reset
       reports every well-formed tile changed and rewrites hashes and codes.
     - Bench run resets (a reset in each cycle between a decision and its
       last commit, then a frame and a scanout check).
   * - R3
     - With clk stopped or the core in reset, a ring access that needs the
       core is never answered, and the next packet is lost.
     - high
     - Every ring register lives in the ring domain and an access completes
       in a fixed number of ring cycles. Control crosses as synchronized
       levels and status is copied by a four-phase handshake.
     - Bench run ring (accesses with clk stopped and during rst_n).
   * - R4
     - A 2x2 arrangement of partitions needed about 500 nets through the
       north channel where 437 tracks exist.
     - high
     - The partitions stand in one row (u_lane0, u_lane1, u_hash, u_lane2,
       u_lane3), and scanout links run in the south channel.
     - First global route of psr_top, with the channel cut counts in the
       runs records.
   * - R5
     - The outline sizes did not add up, and with the kit's cell size the
       lanes would have been far below their utilization target.
     - high
     - Lanes of about 70 x 176 um and a hash partition of about 48 x 176 um
       in a 2:1 top, derived again from the first synthesis.
     - Floorplan check of utilization and channel width at the first
       placement of each level.
   * - R6
     - A short tile after a mid-tile reset, or a wrong index, makes a lane
       take half of the next tile or overwrite another tile's words while
       the hash still matches.
     - medium
     - The hash partition checks every tile (16 beats, one index, k mod 4,
       below 2,025, in order or wrapping to k). Malformed tiles are neither
       hashed nor committed and are counted.
     - Bench run malformed.
   * - R7
     - After a core reset alone, credits still out in the transmitter push
       the count above the buffer depth, or scanout never restarts.
     - medium
     - The credit count loads DSI_DEPTH in reset, scanout restarts at line
       0, and the integration notes require rst_n to reset the
       transmitter's line buffer as well.
     - Bench run resets (core reset with lines outstanding in the bench's
       transmitter).
   * - R8
     - Neither level's IR analysis counted the drop along a partition's M6
       straps between the top's M7 straps.
     - medium
     - The top's M7 straps cross every partition at most 40 um apart at the
       same offsets, and each partition's sign-off is fed at those
       crossings.
     - The ir check of each partition with those sources and of the top
       with M9 feed points on a 40 um grid.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A bypass from only the write in the same cycle misses an earlier
       update of the same word that is still in flight. Tiles 40, 49 and
       42 (words 10, 12 and 10) read in consecutive cycles, and tile 42's
       write restores tile 40's old hash, so a later return to the old
       picture reports unchanged.
     - high
     - A read of a word waits while an earlier update of the same word is
       between its read and its write, and every queued update of the word
       joins the merge, so no read overlaps a write of its word.
     - Bench run collisions (the interleaved case, then a frame that
       returns the tile to its old picture).
   * - S2
     - A force request taken at the frame barrier misses the next frame
       when the display is idle, because the request still crosses from the
       ring domain when the frame's first beat arrives.
     - medium
     - The request is taken at the frame's first tile decision, at least 16
       beats after the frame's first beat, and holds to the frame's end.
     - Bench run resets for the reset-set request. The ring request belongs
       to the ECO revision.
   * - S3
     - The unit of a DSI credit was undefined, so a composer and a
       transmitter that read it differently hang or overflow the line
       buffer.
     - high
     - One credit is one free line of 90 beats, spent at the line's first
       beat and returned when the line has drained. DSI_DEPTH counts lines.
     - Bench run credits.
   * - S4
     - The plan's fallback for an overflowing north channel forwards
       streams 1 and 2 through the hash partition, which raises the worst
       cut to about 390 nets while the lanes' stream pins stay on their
       north edges.
     - medium
     - The fallback is not used. The lanes keep their stream pins on the
       north edge. The overflow came from the pin stage, a third of whose
       input cells were placed more than 50 um from their pins, and from
       the composer's answer queues. The pin stage is now held under its
       pins through global placement and the queues hold four beats a lane,
       which brought the worst north cut to 372 nets at 11.86 um without
       overflow.
     - Top routing record, runs 7 to 9.
   * - S5
     - A ring reset alone cleared the status copies, which were refreshed
       only on a change, and reset a request toggle to 0, which the core
       could take as a new request.
     - medium
     - The ring node copies status continuously by a four-phase handshake
       whose reset state is idle on both sides, so the copies show the
       core's values again shortly after a ring reset. No request crosses
       as a toggle.
     - Bench runs ring and resets.
   * - S6
     - When rst_n ended before the ring reset had acted at a ring_clk edge,
       which the interface allows, the composer left reset on the power-up
       state of display_on and DSI_DEPTH. In a four-state simulation the
       line walk stayed unknown and spread to every ready and status output.
     - medium
     - The ring domain's synchronized reset crosses into the core through a
       two-stage synchronizer and holds display_on off until the ring
       domain has left reset.
     - Four-state simulation (make xcheck), both reset orders.
   * - S7
     - The top's register clock was built as one tree over the whole die.
       Its upper levels ran straight across the partitions, where the top
       has only vertical M7, and at global route they went round through
       the channels, so the far leaves arrived up to 500 ps late and the
       repair after global route stopped at -565 ps.
     - high
     - The top's registers are clocked from taps along the channels, fed by
       repeaters that keep to the channels, with local trees below the
       taps, gated taps of their own and the taps balanced at the fast
       and the slow corner together.
     - Top routing record, runs 8 and 9.
