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

Not checked
-----------

The views have not been compared with flat timing of the top, and the SRAM
arcs inside them rest on the SRAM's typical view.
