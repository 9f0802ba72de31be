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
       so no run reaches it.
   * - A force request written while the display is idle, before the next
       frame's first beat, which must force that frame
     - The request belongs to the ECO revision, which is not built yet.
       The base revision takes the force request at the frame's first tile
       decision, which is at least 16 beats after the frame's first beat.
   * - Scanout reads winning whenever fewer than two credits remain
     - The ECO revision, not built yet.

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
