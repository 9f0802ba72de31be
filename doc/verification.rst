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
       per frame, and a second frame that repeats most tiles.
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
