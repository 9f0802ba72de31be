Views of the partitions
=======================

``make views-psr_lane views-psr_hash`` writes each partition's abstract and
timing views to ``build/LEVEL/views/``: ``LEVEL.lef`` with the M6 supply
pins, and ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``.
They come from the final database and its SPEF once the partition has been
finished, and from the placed database before that. Each Liberty file is
written in an OpenROAD session of its own with only that corner's libraries
loaded, from the functional constraints without their input drivers
(``constraints/LEVEL_views.sdc``).

The top's floorplan read both sets, the placed ones first and the final
ones last::

   make views-psr_lane views-psr_hash
   make floorplan-psr_top TOP_WORK=build/backend/top_check
   [INFO ODB-0227] LEF file: /work/main/build/psr_lane/views/psr_lane.lef, created 1 library cells
   [INFO ODB-0227] LEF file: /work/main/build/psr_hash/views/psr_hash.lef, created 1 library cells
   check_pins: placed pin order matches the pin file

The views of the final layouts give these arcs, at the smallest load of
each table. Every corner has its own clock-to-output, and the arcs include
the partition's insertion delay.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - psr_lane, clk to in_ready
     - 518.8
     - 389.3
     - 318.8
   * - psr_lane, hold of in_valid
     - 100.3
     - 107.6
     - 112.6
   * - psr_lane, setup of in_valid
     - 145.4
     - 82.7
     - 50.2
   * - psr_hash, clk to dec0_valid
     - 354.8
     - 270.5
     - 223.2

Input slew tables
-----------------

Release 1.0's views gave each data input a scalar setup and hold
constraint, taken at the slew that the partition's own constraints give
the pin. The first cell inside a pin, an input buffer or a hold delay cell
(HB4xp67) of the partition's repair, slows down with the slew that the
top's net brings. In release 1.1's trial top (run top-s16-c), top nets
reached lane inputs with up to 0.67 ns of slew at SS, and flat timing
missed setup by 108.8 ps where the top's timing on the views passed (the
top's back-end record, Flat timing of the 1.1 top).

The view step (flow/common/write_views.tcl) now writes the model of each
corner at eight input slews, 5, 30, 60, 100, 140, 180, 240 and 320 ps, and
flow/common/view_tables.py merges them into one Liberty file whose input
constraints are tables over the constrained pin's transition (template
psr_input_slew), with 320 ps as each data input's max_transition. That is
the standard cells' own default_max_transition, which a cell input inside
the partition would be held to in a flat design, and it makes the top's
repair keep the slew at every partition pin within the table and sign-off
judge it. Any difference between the per-slew models other than an input
constraint stops the merge; ``scripts/test_view_tables.sh`` (CI step "view
tables refuse differing models") shows it refusing a model with a changed
pin capacitance and derated constraints that miss an input.

The tables span a wide range. In the hash partition's slow view of run s18
(one ``make signoff`` on a clean clone of commit 65a68a3), the setup
constraint of s0_data[90] for a falling pin grows from 51.5 ps at 5 ps of
slew to 157.0 ps at 320 ps, and its hold constraint falls from 91.6 to
-3.9 ps.

The partitions' derates
-----------------------

write_timing_model leaves the constraints' timing derates out of the
model: a lane model written with the 5% derates and one written with none
were equal, while the derated path from in_data[4] to its beat buffer
register had 30 ps less slack than the plain one. The top derates the
views' own delay arcs (clock to output), but not their setup and hold
constraints, and in run top-s17-f flat timing missed setup by 10.6 ps on
that lane input where the top's timing on the views read +10.6 ps.

The view step therefore also finds each input's worst setup and hold
constraint from its paths (find_timing_paths, the four worst paths to
distinct endpoints, those into registers counted), for a rising and a
falling pin, with the partition's derates and without them, at 5, 140
and 320 ps of slew. view_tables.py adds the difference to each constraint
of the tables, interpolated linearly between those slews. The difference changes slowly with the slew: in the hash
partition's views of run s18 the setup constraints grow by at most 19.9,
22.2 and 25.0 ps at 5, 140 and 320 ps at SS (s0_data[90], falling), and
the hold constraints by at most 22.5 ps (s1_data[22], falling, 320 ps);
at FF by at most 14.9 and 13.8 ps. In the lane's views of the same run
the setup constraints grow by at most 26.1, 27.5 and 28.4 ps at SS
(in_valid, falling) and the hold constraints by at most 25.3 ps
(in_data[68], falling, 320 ps); at FF by at most 18.7 and 15.8 ps. On an earlier build of the hash
partition, a line through the three slews came within 0.2 ps of the
difference taken at every slew of the list.

Writing a corner's view now runs eight models and six passes over the
inputs' paths: the three views of the hash partition took 12 minutes and
those of the lane 6 minutes in run s18, one corner after the other.

Not checked
-----------

The difference from the derates is interpolated between three slews, not
found at each, and only the four worst paths of each input are searched,
so a path outside the four worst that the derates hit harder would be
missed.
The SRAM arcs inside the views rest on the SRAM's typical view.
