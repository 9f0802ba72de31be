Design review
=============

The plan was reviewed before design work, a second time later, a third
time when the two ECOs were specified, and a fourth time for the power and
area recovery of release 1.1, by working concrete cases through it.
Every finding below held for the plan as it then stood, except the part of
T4 that its row names. The table gives the failing case, its severity, what
the design does about it and the test or run that shows it.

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
       That frame need not hold the tile, so each stream also keeps a trust
       mark that the reset clears, and a well-formed tile above it reports
       changed until the stream's tiles up to it have been rewritten in
       order (Specification, Reset and force).
     - Bench run resets (a reset in each cycle between a decision and its
       last commit, then a frame and a scanout check), and its steps with a
       reset 2 to 22 edges after the last beat of a changed tile that the
       first frame after the reset leaves out.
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

ECO review
----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - rst_n, held for 16 cycles, rises just before the ring_clk edge that
       ends cycle c, which holds the last packet of a CTRL write of
       force_changed. The request is raised at the edge of c + 2, about 21
       clk edges after the rise. The first frame after the reset makes its
       first tile decision at the 21st edge and takes the reset's force,
       and the pulse sets the force request again at about the 26th edge,
       so the second frame is forced as well, where the plan promised the
       first frame alone. force_changed clears at the fifth ring_clk edge
       after the rise, not within four. eco_core_reset_force started its
       resets at the earliest two cycles before the raise, so it never
       reached this case.
     - high
     - The rule is stated by the raise. Counted in clk edges from the rise
       of rst_n, a request raised before the rise or at 15 edges or fewer
       joins the reset's frame, one at 16 may force the next frame as well,
       and a later one goes to the frame that Which frame is forced gives.
       force_changed reads 0 from ring cycle c + 5, or from the third or
       fourth ring cycle after the rise when that is later, which is at
       most five. No logic is added, because the extra frame only rewrites
       the same picture.
     - Run eco_core_reset_force, second series (rst_n ending in each clk
       cycle from ring cycle c - 1 to c + 2), and the model's tests of a
       core reset around the raise.
   * - T2
     - Request A is raised, the core acknowledges it at the third clk edge
       and clk stops about 10 ns later, which is allowed between updates.
       refresh_acknowledge stays 1, and the ring node clears force_changed
       in c + 5. Request B, written while clk is stopped, reads 1 but
       cannot be raised while the acknowledge that the ring node sees is 1.
       After the restart the acknowledge falls at the third clk edge, B is
       raised two ring_clk edges after the ring node sees that, and the
       force request is set about 68 clk edges after the restart. The first
       frame decides at the 18th edge and takes A, and B forces the second.
       The plan promised the first frame alone and a clear within four
       ring cycles, where B clears at the sixth or seventh ring_clk edge.
     - high
     - Specified in Interface, ECO revision, under Clock stopped. Such a
       request is raised at the third or fourth ring_clk edge after the
       restart, goes to a frame as under Which frame is forced counted from
       that edge, and clears within seven ring cycles of the restart. It is
       a corner of a four-phase handshake whose one side has no clock, and
       the extra frame does no harm, so no logic is added.
     - Run eco_idle_force, second trial, and the model's test of a stop
       with the acknowledge high.
   * - T3
     - A request is raised, clk edges E1 and E2 load both stages of the
       request synchronizer and clk stops before E3. A ring reset clears
       refresh_request, but ring_ready stays 1 because clk is stopped. At
       the restart the first edge computes the acknowledge and the pulse
       from the stale second stage, so the force request is set. Software
       that writes the request again after the ring reset, as the
       integration notes advise, can get one more forced frame.
     - medium
     - Specified. With clk stopped, a ring reset keeps a request after
       whose raise clk had two or more rising edges, may keep it after one
       and drops it after none. A rewrite while clk is still stopped joins
       the kept request, and one after the restart can force one more
       frame. Flushing the synchronizer would need clk, so no logic is
       added. The integration notes say that a request can force one frame
       more around a ring reset.
     - Run eco_ring_reset_force, trials that stop clk zero to three edges
       after the raise and the two rewrites, and the model's tests of the
       same.
   * - T4
     - ECO sites said that the first ECO ORs spare_in[0] into the
       lost-grant condition. The Specification instead registers
       spare_in[0] in the lane's credits_low, replaces the condition with
       it and removes the eight lost-grant registers. The finding added
       that every bank's net carries the inverse (lost != 2), so an
       inverter would always be needed.
     - medium
     - The generator of ECO sites and the committed table now give the
       Specification's logic, and the note on polarity follows from the
       nets found. The inverter part does not hold. The kit's scan flops
       have only a QN output, which carries the inverse of scanout_first,
       so QN drives all four nets directly. A net that carried lost == 2
       would take the spare inverter, and the note names any such bank.
       The Specification says the same.
     - ECO design-in check (make eco-sites), which writes the note from
       the routed lane.
   * - T5
     - eco_workload failed unless every line had its 90 beats in
       consecutive cycles, while Interface lets dsi_valid fall for a few
       cycles within a line and the ECO revision leaves that unchanged, so
       a design that meets Interface could fail the run.
     - medium
     - eco_workload no longer checks for gaps of its own. It keeps the
       frame time, the transmitter's check that a complete line is
       buffered at every drain, and the winners at the SRAMs. Interface
       now promises every line's 90 beats in consecutive cycles in both
       revisions, and the bench's scanout monitor fails at any cycle
       without dsi_valid inside a line in every run.
     - Run eco_workload, and the scanout monitor in every bench run.
   * - T6
     - ECO b was to take about 14 gates from the top's north spare group,
       which holds 11 (two each of NAND2, NOR2 and INV, and one each of
       BUF, AOI21, OAI21, AO22 and XOR2). The ring-side registers were to
       stand beside display_on in the north channel, but display_on stands
       at (172.26, 171.45) in the vertical channel between u_lane1 and
       u_hash (x = 165.0 to 175.8 um), and the north channel starts at
       y = 187.92 um.
     - low
     - The north group's gates are used where they fit, and the rest are
       new cells beside the registers, well within the limit of 300 cells.
       The west group, about 240 um away, is not used. The ring-side
       registers stand beside display_on in that vertical channel, and the
       core side beside the status handshake's core side, about 7 um above
       it.
     - ECO sites, top table (display_on and the north spare group).

Power and area recovery
-----------------------

The recovery plan of release 1.1 put a clock gate in front of every SRAM,
gated register groups in the hash partition and in the top's render pin
stages, rebuilt the partitions' clock trees and let hold repair use the
kit's delay cells. It was reviewed with the requirements and this
specification. The cases that held are an SRAM access in the cycle after an
idle one, back-to-back commits and scanout reads on one lane bank in both
revisions, the SRAM gates' enable at SS and the SRAMs' hold at FF, shift
and capture with the SRAMs in test, the four-state check after reset, a
core reset in mid-traffic, a stopped clk, ECO b on the new base and every
gated group's load condition.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The gates planned for the top's render pin stages take their
       enable from render_valid, whose input budget is 380 ps. The enable
       reached the same logic's register at 1,252 ps at SS in release 1.0,
       while a gate's setup at SS is about 78 ps and its clock leads its
       flops by up to 110 ps, because each stage's 216 flops spread over
       236 um of the north channel. The gating check would miss by 60 to
       150 ps.
     - high
     - The top's pin stages stay ungated. An enable from registers alone
       (main_free, or an empty skid entry) is true in nearly every idle
       cycle and would save nothing.
     - Setup at SS of psr_top in the release 1.1 sign-off run (+15.5 ps
       in run rel-1.1).
   * - P2
     - The SRAM gates need test_mode in psr_lane_banks. A port added beside
       clk and reset lies inside the context of ECO a's patch, which then
       fails to apply, and both ECO revisions stop building.
     - medium
     - test_mode is the last port of psr_lane_banks and the last connection
       of u_banks, outside every hunk of ECO a. ECO b applies unchanged.
     - make eco-sources in CI, and the ECO bench runs on the patched
       sources.
   * - P3
     - A stage that removes every hold buffer that alone keeps the margin
       without it breaks hold where buffers stand in series. The scan hop
       dsi_data[88] to dsi_data[87] has five at FF with 24.9 ps of slack,
       four of which would each leave about 13.5 ps alone, and about
       -20 ps together. Release 1.0 has 430 such pairs.
     - medium
     - The flow has no removal stage. With the kit's delay cells nearly
       every path holds one cell: the released top's hold repair uses
       HB4xp67 (1,071 of its 1,072 hold cells in run rel-1.1), with the
       render inputs' port buffers kept, since delay cells driving the
       channel nets left the routed ECO of run top-s15-1 with DRC
       violations. A removal stage would have to take one buffer at a
       time and time the design again after each, setup on the shared net
       included.
     - Runs top-hb-1, top-s15-1, top-s15-2 and rel-1.1
       (runs/top_hold_buffers.rst).
