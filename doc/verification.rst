Verification
============

The design is verified by one self-checking testbench of psr_top
(tb/psr_top_tb.sv), written from the Specification and the Interface
against a Python reference model (model/psr_model.py). The model generates
the bench's stimulus and expected results into tests/cases/ with
model/gen_cases.py, so you can regenerate them with::

    python3 model/gen_cases.py

and check them against the committed files with ``make check-cases``. The
model has its own tests in model/test_model.py.

The bench drives the ports only. It models the four renderers, the DSI
transmitter with its line buffer and credits, and the register ring, and
compares every status value, every ring response and the scanout beats
with the model. An assertion in psr_top checks the decision bound on every
tile of every run.

Two checks of the bench also hold in every run. At every rising clk edge
with rst_n low, no stream may have valid and ready both high, so no beat is
taken while the core is in reset, even when rst_n falls between two edges.
Once a line's first beat (dsi_sol) is out, dsi_valid must stay high until
its 90th beat, and the first cycle without it fails the run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - workload
     - A full frame from four renderers at one beat per cycle with scanout
       running at one beat per cycle. It prints ``FIGURE frame_cycles`` and
       fails above 8,200 cycles or when scanout falls behind, then checks
       the scanout of the new frame.
   * - frames
     - Back-to-back frames with renderer 0 about 160 cycles behind, status
       per frame, a second frame that repeats most tiles, and a changed
       tile whose last beat follows a pause, after which its stream stays
       idle until the tile's lines are scanned.
   * - collisions
     - Four-way collisions on one hash word, back-to-back updates of one
       word, the interleaved tiles 40, 49 and 42 with a later return to the
       old picture, and pictures with equal CRCs.
   * - resets
     - Each reset alone in mid-traffic and both together at their minimum
       length from a random start, the exact first accepted edge after each
       reset, a core reset in each cycle between a decision and its last
       commit, a core reset with lines outstanding in the transmitter, and
       resets swept over the status handshake. Tile 65 then changes its
       picture and a core reset falls 2, 4, 10, 19 or 22 clk edges after
       its last beat, between its hash update and the commit of its codes
       for 4 to 19. A frame of the highest tiles follows, then tiles 1 to
       65 again with the same pictures, which must all count as changed,
       and the scan of tile 65's rows must show its new picture in that
       frame and a later one. The run ends with four core resets that fall
       90 to 880 ps after a clk edge while a stream offers a beat.
   * - ring
     - Every register, the response two ring cycles after the last packet,
       ignored commands, accesses with clk stopped and during a core reset,
       and the status copies after a ring reset alone.
   * - malformed
     - A short tile after a mid-tile reset, a misplaced last, an index that
       changes within a tile, indices of the wrong stream, out of range and
       out of order, and their error counts. Two tiles on each stream skip
       an index after a pause of one cycle and of two, so that one of them
       starts an odd number of cycles after the tile before it.
   * - credits
     - Slow transmitters with depths 1 and 2, display_on off and on, the
       placement of dsi_sol and dsi_sof, and a commit meeting the first
       read of a line that waits for its credit on ten lane banks (see
       Meetings at a lane bank). It ends with two full frames of changed
       tiles from four renderers at one beat per cycle, while scanout runs
       with DSI_DEPTH 15 and every credit comes back within four cycles of
       its line's last beat.

The seven runs take 3.6 s together on one thread. The longest are resets
and credits at about 1.0 s each, within the 2 s that design.json allows
each run.

The sign-off tool also draws mutants of the RTL at every level and
measures line and branch coverage over all runs.

Meetings at a lane bank
-----------------------

When a commit and a scanout read meet on a lane bank, the commit wins (see
Order of events that can meet in the Interface), because no read has lost
two grants in a row there (see Cases not yet covered). The meeting shows at the
ports when the read is the first one of a line that has waited for its
credit. The composer is the same in both revisions, so, as Interface, ECO
revision explains, that read lies on the path to the line's first beat and
dsi_sol comes one cycle late when the read loses. The line then shows the
tile's new picture.

Run credits makes such meetings in trials. Each trial sets DSI_DEPTH to 3,
lets the lines before the waiting line drain at once and holds the credits
of the last three, so that the waiting line starts only on credits that the
bench returns. One tile in column 0 of the waiting line's tile row changes
its picture, and the bench returns two credits back to back, the first at a
planned offset from that tile's last beat. It records the cycles from the
first credit to dsi_sol and the picture that the line shows in column 0.
Over a sweep of offsets exactly one trial must be one cycle late and show
the new picture, earlier trials must show the old picture and later ones
the new. The cycle of the meeting itself is not seen at the ports, so the
first sweep finds it over 14 offsets (8 to 21, the meeting is at 16), and
every later line repeats the meeting's offset and its two neighbours.

.. list-table::
   :header-rows: 1

   * - Waiting line
     - Tile of its first read
     - Lane
     - Bank
   * - 3 (the full sweep)
     - 0
     - 0
     - 0
   * - 7
     - 0
     - 0
     - 1
   * - 11, 15
     - 45
     - 1
     - 2, 3
   * - 19, 23
     - 90
     - 2
     - 0, 1
   * - 27, 31
     - 135
     - 3
     - 2, 3
   * - 35, 39
     - 180
     - 0
     - 2, 3

The other six lane banks serve a waiting line's first read from line 43
on. Every trial scans the lines before its waiting line at one beat per
cycle, so those banks are left out to keep the run within its time. Two
credits keep the count at two in the ECO revision as well, where the
commit then also wins, so the run passes on both revisions.

Checks of the project's own
---------------------------

The sign-off tool does not trace scan chains, does not simulate with
unknown values and does not measure the floorplan targets, so these checks
stand beside it. ``make signoff`` runs each of them after the levels' own
sign-off runs, and each has a test that feeds it a bad input and expects
it to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it holds
     - Bad input of its test
   * - Four-state simulation
     - ``make xcheck``
     - From an all-unknown start, every control output of psr_top is known
       from the first accepted edge after reset, for both orders in which
       the two resets can end. Icarus simulates the RTL as Yosys elaborates
       it, because Icarus cannot read some packed arrays of the hash
       partition. The elaborated RTL has no reset or initial value that the
       source lacks, and its muxes turn an unknown select into an unknown
       output, which is stricter than the source's if statements.
     - A bench that never drives ring_rst_n (``make test-xcheck``)
   * - Scanout read lead
     - ``make read-lead``, ``make eco-read-lead``
     - In every run of the bench that has scanout, each read but the first
       of a line that waited for its credit is issued at least nine cycles
       before its first beat leaves, no answer queue holds more beats than
       its four entries, and no answer lands sooner than seven cycles after
       its read (Specification, Scanout composer). Monitors bound into the
       composer and its read ports (scripts/read_lead.sv) time every read.
     - column_leaving tied low, which issues the read of column 4 after
       column 44 only eight cycles ahead, and a read port that reserves two
       beats beyond its entries (``make test-read-lead``)
   * - Scan flush
     - ``make scan-flush-LEVEL``
     - Every chain of the level's final netlist, and at psr_top every chain
       of the chip from the top pins, shifts a pseudo-random pattern and a
       marker through exactly its length with the inversion that its flop
       count predicts, and every flop holds the bit of its place in the
       order file. Cell models come from the kit's Liberty through Yosys.
     - Two swapped scan inputs, and a chain file with a flop left out
       (``make test-scan-flush``)
   * - Floorplan targets
     - ``make check-targets-LEVEL``
     - Utilization after placement within 2 points of 48% (lane) and 46%
       (hash partition), channels of the top at most 12 um, SLVT share by
       cell count at most 28% per level, the placed pin order against the
       pin file, and the clock: register skew at most 80 ps at every
       corner, a partition's insertion delay 200 ps within 15 ps at the
       slow corner, and each partition clock pin at the top within 25 ps of
       the top registers' mean arrival less the partition's own insertion
       delay.
     - Thinned placement, cells swapped to SLVT, swapped pins, a partition
       moved to leave a 12.5 um channel, a register or a partition pin
       delayed by eight buffers (``make test-check-targets``)
   * - Flat timing
     - ``make flat-timing``
     - Setup and hold across the hierarchy, from every level's final
       netlist and parasitics in one OpenSTA session, in both modes at the
       slow and fast corners. The levels' SPEF files are first stitched
       into one (scripts/spef_stitch.py), in which a net that crosses a
       partition pin is a single network, joined at that pin from the
       top's wire and the partition's. Paths from and to the top's ports
       are left to the top's own sign-off, because their budgets count
       from the mean clock arrival over the registers, which in the flat
       session takes in every partition register.
     - A top netlist with 40 buffers ahead of dsi_valid's register, and a
       hash SPEF that lacks its clock port net, is cut short, uses a name
       outside its name map or is missing (``make test-flat-timing``)
   * - ECO design-in
     - ``make eco-sites``
     - The spare inputs, their tie cells, the spare gates, the CTRL
       register and the arbiter's scanout_first signal are still in every
       routed database, as designed. The table is in ECO sites.
     - A deleted spare gate and a disconnected tie (``make test-eco-sites``)

Cases not yet covered
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Reason
   * - A scanout read that wins over a commit after two lost grants
     - The commit queue never writes one bank in two consecutive cycles,
       so no run reaches it. The ECO revision removes the rule.
   * - A force request written while the display is idle, before the next
       frame's first beat, which must force that frame
     - The request belongs to the ECO revision. Run eco_force of the ECO
       testbench covers it (see ECO revision).
   * - Scanout reads winning whenever fewer than two credits remain
     - The ECO revision. Runs eco_arbiter and eco_scanout of the ECO
       testbench cover it.

ECO revision
------------

The ECO testbench is the base testbench with five runs added. Each ECO
brings its runs as a patch of its own (eco/a/bench.patch and
eco/b/bench.patch) to the testbench, the generator and the bench's
plusargs in design.json and in the partitions' descriptions, and ``make
eco-sources`` generates each revision's vectors. Either patch applies to the base alone, and the two apply in
either order. The ECO runs drive and check the top's ports only, like the
base runs. On the ECO revision every run passes, and each ECO run fails on
the base revision as the table below gives.

One base run changes with ECO b. Run ring writes 0xFFFF to CTRL, which in
the ECO revision requests a forced frame, so b's patch expects the answer
0x8001 there, from the model's ECO ring node. With that patch the run fails
on the base revision as well.

The winner at a lane bank shows at the ports in the two ways that
Interface, ECO revision gives, and run eco_arbiter uses both. Its trials are
those of Meetings at a lane bank, all on line 3. Every trial
sets DSI_DEPTH to 3, lets lines 0 to 2 take the three credits and makes line
3 wait for the credits that the bench returns at planned cycles. Meanwhile
one tile of band 0 changes its picture, with its last beat placed a given
number of cycles (the offset) before the first returned credit. The bench
records the cycles from that credit to line 3's dsi_sol and whether line 3
shows the tile's old or new picture. A meeting on tile column 0 delays
dsi_sol by one cycle when the read loses, and on any column the picture
shows whether the read came before the commit.

The cycle of a meeting is not seen at the ports, so the run finds it first.
With two credits returned back to back the commit wins in both revisions,
and the one trial whose dsi_sol comes a cycle late is the meeting. The
later series are placed relative to it, and the count rules that predict
their outcome come from the model (credit_counts).

ECO b's runs play force scripts: one entry a ring cycle with its packet, its
expected answer and the level of ring_rst_n, and events that stop or run
clk, apply rst_n or release a frame at a given clk edge of a later ring_clk
edge. Both clocks are ideal, so the bench counts those edges exactly. The
generator takes the expected answers from the model's ECO ring node, around
a core reset from the ring cycles that Interface gives, and the forced
frames from the model's force rules (request_forces and
reset_frames_forced). Where Interface allows either of two outcomes, the
bench accepts both: force_changed clearing in one of two ring cycles, and a
request raised at the 16th clk edge after rst_n rises, whose second frame
may or may not be forced. At the fifth clk edge after a raise, and with clk
stopped one edge after a raise, it requires the outcome that Interface gives
for a simulation without delays, which holds for the netlists too, because
they are simulated without delays.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does and expects
     - How the base revision fails
   * - eco_arbiter (a)
     - Fourteen trials on tile 0 with two credits back to back, at offsets
       8 to 21, find the meeting: exactly one trial shows dsi_sol a cycle
       late and the new picture, earlier trials the old picture and later
       ones the new. Around the meeting, trials with one credit alternate
       with trials with three. With one the read wins, so dsi_sol keeps its
       latency and the meeting shows the old picture, and with three the
       commit wins. At the meeting the second of two credits then moves
       from one to eight cycles after the first: the commit wins while it
       comes one cycle after the first and the read from two on, with
       exactly one change. Finally meetings on tile columns 4 to 11 of
       line 3 are swept with three credits, which keep the count at two or
       more, and with two, where the line's first beat takes it to one. A
       read that wins moves the first trial with the new picture one
       offset later. From the rise series, the latency of dsi_sol and the
       count rules of Interface, ECO revision, the bench predicts on which
       columns the drop comes first and the read wins (columns 8 to 11),
       and checks every column.
     - ``trial 4 with 1 credits at offset 16: dsi_sol 15 cycles after the
       credit, expected 14``, then the same trial with the new picture, no
       change in the rise series and the commit winning on columns 8 to 11.
   * - eco_scanout (a)
     - The workload frame with DSI_DEPTH 2 and a transmitter that drains
       one line every 90 cycles once its buffer holds two complete lines,
       so that every line waits for its credit and the count stays at 0 or
       1. The frame completes within 8,200 cycles of its first accepted
       beat, scanout keeps one beat per cycle, the transmitter finds a
       complete line every time one is due, and every line starts the same
       number of cycles after its credit, because a read never loses below
       two credits. The scanout of the new frame is checked.
     - ``line 6 started 15 cycles after its credit, others 14``. Once a
       first read has lost, each later line waits for the answers of the
       line before, so 449 of 453 lines start a cycle late.
   * - eco_force (b)
     - After a frame of pictures P, clk stops and CTRL is written with
       force_changed and display_on 0. The bit reads 1 for 100 ring cycles,
       clk runs again with the renderers sending P, and the bit clears
       within four ring cycles. That frame reports forced with all 2,025
       tiles changed, and the next frame of P neither. A second trial stops
       clk 14 clk edges after the raise (ten after the acknowledge), writes
       again while clk is stopped and checks the clear in c + 5, the second
       request's clear within seven ring cycles of the restart and two
       forced frames. Then requests are raised so that the frame's first
       tile ends its last beat at each clk edge from the eighth after the
       raise to the second before it (the frame is forced from the third
       on, the next frame otherwise), about 40 edges before it, and one
       edge before status_done, each followed by two frames. Further trials
       write twice before a frame, with the second write answered in c + 4
       (it joins the request) or in c + 7 (it raises another in c + 8),
       and one frame is forced either way. Six frames then report the
       forced status 0, 1, 0, 1, 1, 0 at the ports and in ERRORS, requests
       raised in c + 2 and c + 8 force two frames in turn, and 45 tiles
       whose pictures have equal CRCs keep the old codes until a forced
       frame rewrites them.
     - ``script cycle 4: answer 0000, expected 8000``, then frames that are
       not forced and the old codes in scanout.
   * - eco_force_resets (b)
     - A ring reset of four cycles from each ring cycle c + 1 to c + 9 with
       clk running: the first two drop the request, the others keep it,
       and the next frame is forced exactly once. A request waiting for a
       stopped clk is dropped by a ring reset. clk stopped zero to three
       edges after the raise, then a ring reset: zero edges drop the
       request, one to three keep it. A rewrite while clk is still stopped
       joins the kept request, and one after the restart forces one more
       frame. rst_n for 16 cycles from each clk edge from two before to 12
       after the raise and every tenth edge to c + 8, and for 200 cycles
       with the bit read during the reset: the first frame after the reset
       is forced and the second is not. Both resets together.
     - ``script cycle 4: answer 0000, expected 8000``, then frames that are
       not forced.
   * - eco_force_rise (b)
     - rst_n for 16 cycles, rising at each clk edge from 42 before to 21
       after the raise and at every third edge from 63 to 45 before it,
       with the renderers sending from the first cycle that they can. The
       first frame is forced, the second when the request was raised 17 or
       more clk edges after rst_n rose (either at 16), and the third
       neither. force_changed reads 0 from c + 5, or from the third or
       fourth ring cycle after rst_n rises when that is later.
     - ``script cycle 8: answer 0000, expected 8000``, then second frames
       that are not forced.

The twelve runs take 4.7 s together on one thread, and none takes more
than 0.75 s. These checks are
specified but cannot be made at the ports:

.. list-table::
   :header-rows: 1

   * - Check
     - Reason
   * - spare_in[0] of each lane, and the cycle of a meeting
     - Partition pins and SRAM pins lie inside the top. The bench places the
       meeting by the late dsi_sol of the search and checks the count rules
       relative to it. An arbiter that used the count of one cycle more or
       less in every lane alike would move the rise series and the column
       series together, so the ports do not tell it apart.
   * - Counts above three at a meeting
     - A line that waited for its credit starts as soon as the count is one,
       and its first read comes six cycles after the credit, so only the
       credits of the next few cycles count. A count of 15 is reached only
       on lines that did not wait, whose reads show the winner in the
       picture alone.
   * - The drop of the count at a line's first beat in every cycle around
       a meeting
     - The column series moves the meeting in the walk's steps (one cycle a
       column up to column 7, two from column 8), which places the drop
       from five cycles after the count's use to seven before it, without
       the cycle of the use and the one after it. The threshold's exact
       cycle is checked by the rise series.

Surviving mutants
-----------------

Sign-off draws its mutants at each level separately, in the level's own
RTL (at psr_lane in u_lane0 only). The figures below come from ``signoff
run signoff/LEVEL.toml --only lock,design,bench,mutants`` on the current
runs. Three mutants that survived run rel-3 are now caught, eight survive,
and every level stays above the tool's bars.

.. list-table::
   :header-rows: 1

   * - Level
     - Full draw
     - Control draw
     - Caught by the new stimulus
   * - psr_lane
     - 30 of 30
     - 19 of 20
     - The commit queue's busy inverted (credits)
   * - psr_hash
     - 28 of 30
     - 19 of 20
     - has_previous loaded inverted outside reset (malformed and
       credits)
   * - psr_top
     - 27 of 30
     - 19 of 20
     - scanout_first inverted in the read grant of lane 3, bank 3
       (credits)

The inverted busy stops the commit queue's clock while the queue still
owes a write, so the commit keeps asking for its banks and a waiting
line's first read loses two grants and comes two cycles late. The mutant
has_previous is cleared at every first beat and flips in every other cycle,
so a skipped index is accepted when its tile starts an odd number of cycles
after the tile before it. The inverted scanout_first lets the read win
every meeting, so no trial of line 31 comes late.

The survivors change nothing that the Interface defines at the ports, so
no test of the ports can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is not seen at the ports
   * - rd_data_valid stuck at 1 in the scanout decoder's busy
       (psr_lane_decoder, control draw of psr_lane)
     - The decoder's clock gate stays open. The registers with a reset or
       a load enable take the same values as with the gate. The others (the
       request's bank and row, the numerators, the palette and rd_data)
       keep loading while no answer is on its way, and are read only while
       a valid bit is set, except rd_data, which is a lane output and
       changes while rd_data_valid is low. The top's read port writes an
       answer entry only on rd_data_valid, and in reset, when every entry
       loads rd_data. The gate is open in reset in both cases, and within
       the 16 cycles of the shortest reset the decoder's pipeline reaches
       the same values, so every entry, and dsi_data in every cycle, is the
       same.
   * - Bit 0 of the next turn stuck at 0 in hash bank 1, the turn updated
       in every cycle without a compare read in hash bank 0 (psr_hash,
       control draw), and the turn updated in every cycle in hash bank 0
       (psr_top, control draw) (psr_hash_bank)
     - The turn only sets the order in which streams that wait on one bank
       together are read. Each mutant changes only which waiting stream is
       chosen first, and a chosen stream is read as soon as the port is
       free. The order shows at the ports only if a
       compare read misses its decision, and that tile is then reported
       changed, which the Specification allows for any tile (Hash store
       and decisions). With well-formed tiles each other stream takes at
       most one compare read and one update of the bank while a tile's 16
       beats last, so the read arrives in time in any order. A flood of
       short malformed tiles on the other streams can delay a read past its
       decision in the base RTL as well, so no outcome can be required
       there.
   * - The index check stuck at true in the compare request of stream 2
       (psr_hash_check, psr_hash)
     - A tile whose index fails the check at its first beat still gets its
       compare read, as the Specification describes for every tile. The
       read cannot change that tile's decision, because a malformed tile
       reports unchanged and queues no update whatever its slot holds. It
       only takes a cycle of the bank's port. A malformed tile of 16 beats
       adds no more reads than a well-formed one, and a flood of short
       ones can at worst make another tile's read late, which reports that
       tile changed as the Specification allows.
   * - Bit 1 of ``~word_done`` stuck at 1 in the commit request of the
       commit queue (psr_lane_commit, psr_top)
     - The second word's request would stay up only after that word was
       written while the first word lost its bank to a scanout read. A
       read wins over a commit only after two lost grants in a row, and a
       commit never asks for one bank in two consecutive cycles, so both
       words are always written in one cycle (see Cases not yet covered).
   * - rst_n stuck at 0 in the clear of the status hold registers
       (psr_top_status, psr_top)
     - The hold registers are then also cleared outside reset whenever the
       core sees the copy request low. The next request that the core
       sees high is taken with a new capture, because the same low request
       armed it. Only a core reset that starts in the cycle of that capture
       stops it, and then the first copy after the reset shows the cleared
       registers, where the base RTL shows the snapshot from before the
       reset. Both are allowed: the core's status is zero after the reset,
       and the copy registers may show either status until the change
       reaches them, within 20 ring cycles of the rise of rst_n (Register
       ring in the Interface).
       Run resets sweeps a core reset over the handshake and accepts both.
   * - The reset load of the CRC register stuck off (psr_hash_crc, psr_top)
     - The engine takes all ones in place of its state at every tile's
       first beat, and the first beat after a reset always starts a tile,
       so the reset value is never used.
