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
       resets swept over the status handshake.
   * - ring
     - Every register, the response two ring cycles after the last packet,
       ignored commands, accesses with clk stopped and during a core reset,
       and the status copies after a ring reset alone.
   * - malformed
     - A short tile after a mid-tile reset, a misplaced last, an index that
       changes within a tile, indices of the wrong stream, out of range and
       out of order, and their error counts.
   * - credits
     - Slow transmitters with depths 1 and 2, display_on off and on, and
       the placement of dsi_sol and dsi_sof.

The sign-off tool also draws mutants of the RTL at every level and
measures line and branch coverage over all runs.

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
     - The request belongs to the ECO revision, which is not built yet.
       Its behaviour is specified, with clk stopped as well, and run
       eco_idle_force covers it (see ECO revision).
   * - Scanout reads winning whenever fewer than two credits remain
     - The ECO revision, not built yet. Runs eco_reads_first to
       eco_workload cover it.

ECO revision
------------

The ECO testbench is the base testbench with the runs below added, and
every base run must pass on the ECO revision as well. The generator takes
the expected values from the model's ECO options (BankArbiter with eco_a,
Ring with eco_b, credit_counts and scanout_first_trace). Besides the ports,
the ECO a runs watch points that keep their names at every level, because
the winner at a lane bank is not visible at the top's ports (see Surviving
mutants): spare_in[0] of each lane, and the chip enable, write enable and
address pins of each lane's four bank SRAMs. A sweep moves the commit of
one word one cycle at a time across the cycle in which scanout reads that
word. In the trial where the two meet, the loser's access reaches the SRAM
one cycle later than the sweep's other trials predict, which shows the
winner.

Each run fails on the base revision, for the reason in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - What it does and expects
     - Why the base revision fails it
   * - eco_reads_first
     - DSI_DEPTH is 1 and the transmitter drains slowly, so a line waits
       with a count of 0 and starts with a count of 1 on the credit that
       the bench returns. A tile in tile column 0 of that line gets a new
       picture, and its last beat moves one cycle later in each of 24
       trials, so that the commit of its word sweeps across the line's
       read of that word. In the meeting trial the read reaches the SRAM
       first and the commit follows in the next cycle, the line's first two
       beats show the old picture, and dsi_sol keeps the latency after the
       credit that the other trials show.
     - The commit reaches the SRAM first, the read follows one cycle later,
       the beats show the new picture and dsi_sol comes one cycle late.
   * - eco_threshold
     - The same sweep, with trials that alternate between a count of 1 and
       counts of 2, 3 and 15 at the meeting (two or three credits returned
       in consecutive cycles, and DSI_DEPTH 15). At 2 or more the commit
       reaches the SRAM first, the read follows one cycle later and the
       beats show the new picture. At 1 the outcome is that of
       eco_reads_first.
     - At 1 the base gives the bank to the commit. The trials at 2 or more
       give the base's own outcome, because its two-lost-grants rule is
       never reached, so only the trials at 1 fail on the base.
   * - eco_count_steps
     - At the meeting of eco_threshold, one series moves the second credit
       of a pair so that the count reaches 2 in each cycle from m - 5 to
       m + 1 around the meeting in cycle m. A second series starts a line
       with a count of 2 and places the meeting on the reads of tile
       columns 1 to 8, so that the drop to 1 at the line's first beat falls
       in each cycle from several before to several after the meeting. In
       every cycle spare_in[0] of each lane equals the comparison of the
       previous cycle's count with two, the count following from the ports
       by the rules in Interface, ECO revision. The read wins exactly when
       the count of cycle m - 2 is below two.
     - spare_in[0] stays 0, and the read never wins.
   * - eco_workload
     - The workload run with DSI_DEPTH 2 and a transmitter that drains one
       line every 120 cycles, so the count stays below two through most of
       the frame. The frame completes within 8,200 cycles of its first
       accepted beat, and once the transmitter has started it finds a
       complete line in its buffer every time it is due to drain one (no
       underflow). The run does not require a line's beats in consecutive
       cycles, because dsi_valid may fall within a line in the ECO revision
       as in the base. Every meeting seen at the SRAMs has the winner that
       the count of two cycles earlier gives, and the run fails unless
       every lane shows at least one meeting below two credits.
     - The meetings below two credits go to the commits, and spare_in[0]
       stays 0. The frame time and the transmitter check alone would pass
       on the base, which meets them already.
   * - eco_idle_force
     - After a frame of pictures P has closed, clk is stopped and CTRL is
       written with force_changed and display_on 0. CTRL reads show the bit
       as 1 for 100 ring cycles with clk stopped. clk then runs again and
       the renderers send P from the first cycle that they can. The bit
       clears within four ring cycles of the restart. The frame reports
       status_forced 1 and every tile changed (status_changed 2,025, the
       rectangle 0 to 44 in both directions), and the next frame, with P
       once more, reports neither forced nor changed. Another trial writes
       force_changed with clk running and stops clk ten cycles after the
       core's acknowledge rises, which leaves the acknowledge high. The bit
       clears in ring cycle c + 5. A further write of force_changed while
       clk is stopped reads 1 until clk runs again. The renderers send
       three frames of P from the restart. The request is raised at the third or
       fourth ring_clk edge after the restart, the bit clears within seven
       ring cycles of the restart, the first two frames report forced and
       the third reports neither forced nor changed.
     - Bit 15 is ignored, so the answer and the reads show 0 and the frame
       reports no changed tile and status_forced 0.
   * - eco_frame_force
     - Requests raised at each clk edge from eight before to two after the
       edge that accepts the last beat of a frame's first tile, one in the
       middle of a frame, one in the cycle before status_done, and one
       between frames, each followed by three frames of unchanged pictures.
       The forced frame is the one given under Which frame is forced in
       Interface, exactly one for each request, and one of the two at the
       edge where either may take it.
     - No frame is forced, so every frame reports status_forced 0 and no
       changed tile.
   * - eco_ring_reset_force
     - With clk running, a write of force_changed is followed by a ring
       reset of four ring cycles (the minimum) whose first cycle is each
       cycle from c + 1 to c + 9, where c holds the write's last packet.
       ring_rst_n falls at the falling edge of ring_clk in the cycle before
       that first cycle. After each reset a
       CTRL read comes in the first ring cycle that is taken, and then two
       frames of unchanged pictures follow. A reset that holds cycle c + 1
       or c + 2 suppresses the answer and forces no frame. A later one
       keeps the request, and the next frame is forced exactly once. CTRL
       reads 0 after every reset. One more trial stops clk before the
       write, so the reset drops the request and no frame is forced after
       clk restarts. Four more trials stop clk zero, one, two and three
       clk edges after the ring_clk edge that raises the request, apply
       the ring reset while clk is stopped and then run clk again with two
       frames. After zero edges no frame is forced, after one the first
       frame may be forced or not, and after two or three the first frame
       is forced and the second is not. Two trials of the two-edge case
       write the request again after the ring reset, once while clk is
       still stopped, which forces the first frame only, and once after clk
       runs again, which also forces the frame that Which frame is forced
       in Interface gives for the rewrite.
     - The answered writes force no frame.
   * - eco_core_reset_force
     - A write of force_changed, with rst_n held for 16 cycles (the
       minimum) from each clk cycle between two before and twelve after the
       answer's ring_clk edge, and from every tenth cycle after that until
       ring cycle c + 8. Each reset is followed by a frame from the first
       cycle that the renderers can send and a second frame of the same
       pictures. One more trial holds rst_n for 200 cycles from before the
       core takes the request and reads CTRL during the reset. The first
       frame after each reset is forced and the second is neither forced
       nor changed. force_changed reads 1 during the long reset and 0 within
       four ring cycles after rst_n rises. A second series holds rst_n for
       16 cycles and ends it in each clk cycle from the start of ring cycle
       c - 1 to the end of ring cycle c + 2, so that the request is raised
       from before rst_n rises to about 60 clk edges after. Each reset is
       followed by three frames from the first cycle that the renderers can
       send. The first frame is forced. The second is forced when the
       request was raised 17 or more clk edges after rst_n rose, may be
       forced at 16 and is otherwise neither forced nor changed. The third
       is neither forced nor changed. force_changed reads 0 from ring cycle
       c + 5, or from the third or fourth ring cycle after rst_n rises when
       that is later.
     - force_changed reads 0 in the write's answer and during the long
       reset. The frames give the base's outcome, because rst_n forces the
       first frame after it in both revisions.
   * - eco_refresh
     - Frame 1 sends pictures A, in which 40 tiles take the library's
       pictures 0 to 7. Frame 2 sends on those tiles the library's pictures
       with the same CRC-32 as theirs, which report unchanged and leave A in
       the banks, as scanout shows. force_changed is written,
       frame 3 sends frame 2's pictures again and frame 4 repeats them.
       Frame 3 reports forced with every tile changed, and scanout after it
       shows the new pictures. Frame 4 reports neither forced nor changed,
       so every hash was rewritten.
     - Frame 3 is not forced. Its 40 tiles report unchanged and scanout
       still shows A.
   * - eco_forced_status
     - Six frames, with a request raised before frame 2, one during frame
       3, and two writes back to back before frame 5, the second answered
       while the bit still reads 1. status_forced and the copy in ERRORS
       read 0, 1, 0, 1, 1 and 0 for frames 1 to 6.
     - No frame is forced.

Surviving mutants
-----------------

Sign-off's draw leaves five mutants alive at psr_top. The full draw catches
26 of 30 and the control draw 19 of 20, above the tool's bars. None of the
five changes anything that the Interface defines at the ports, so no
test of the ports can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is not seen at the ports
   * - Bit 1 of ``~word_done`` stuck at 1 in the commit request of the
       commit queue (psr_lane_commit)
     - The second word's request would stay up only after that word was
       written while the first word lost its bank to a scanout read. A
       read wins over a commit only after two lost grants in a row, which
       no input reaches (see Cases not yet covered).
   * - rst_n stuck at 0 in the clear of the status hold registers
       (psr_top_status)
     - The hold registers are then cleared whenever the request is seen
       low, in reset or not. The ring node copies them only on an
       acknowledge. Outside reset, the first acknowledge after a low
       request always comes with a new capture, so a copy never sees the
       cleared value.
   * - scanout_first inverted in the read grant of the lane arbiter
       (psr_lane_arbiter)
     - A scanout read then wins every collision with a commit, and the
       commit follows in the next cycle. At the ports this only decides
       whether a line shows the tile before or after its commit, which is
       free (see Order of events that can meet in the Interface). The
       ports do not show the cycle of a commit, so the rule that the commit
       wins cannot be checked there.
   * - The reset load of the CRC register stuck off (psr_hash_crc)
     - The engine takes all ones in place of its state at every tile's
       first beat, and the first beat after a reset always starts a tile,
       so the reset value is never used.
   * - The compare-read turn of a hash bank updated in every cycle
       (psr_hash_bank)
     - The turn only sets the order in which waiting streams are read. The
       order shows at the ports only if a compare read misses its
       decision. With well-formed tiles each other stream takes at most
       one compare read or one update of the bank while a tile's 16 beats
       last, so the read arrives in time in either order. A flood of short
       malformed tiles on the other streams can delay a read past its
       decision, and the tile is then reported changed, which the
       Specification allows, so no outcome can be required there.
