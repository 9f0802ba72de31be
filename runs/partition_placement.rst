First placement of the partitions
=================================

Both partitions were taken from the RTL through synthesis at the slow
corner, the floorplan with scan flops and the power grid, global placement
with chain stitching and spare gates, and setup repair and detailed
placement with both corners loaded. The commands were ``make image-psr_lane
check-psr_lane`` and ``make place-psr_hash image-psr_hash check-psr_hash``,
with four threads a partition. The SRAM view is typical only, so every
figure that passes through an SRAM is an estimate.

Outlines
--------

The first runs used outlines sized from the synthesized cell area alone.
They came out below their utilization targets, because the scan flops,
taps and repair buffers do not offset the ABC buffers that global placement
removes in the same way at both levels. The widths were then set from the
placed standard-cell area, with the height kept at 176.04 um. The lane was
placed at CANDIDATES = 2 first and again after its default became 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Placed cell area (um2)
     - Utilization
     - Setup WNS at SS (ps)
   * - psr_lane, CANDIDATES = 2, first
     - 93.744
     - 4,344
     - 42.2%
     - +4.7
   * - psr_lane, CANDIDATES = 2
     - 86.400
     - 4,318
     - 47.8%
     - +14.9
   * - psr_lane, CANDIDATES = 1, first
     - 70.848
     - 3,105
     - 49.1%
     - +14.4
   * - psr_lane, CANDIDATES = 1
     - 71.712
     - 3,104
     - 47.9%
     - +14.4
   * - psr_hash, first
     - 49.248
     - 2,354
     - 43.8%
     - +50.1
   * - psr_hash
     - 47.952
     - 2,354
     - 45.7%
     - +40.4

The lane RTL changed between its two runs at CANDIDATES = 2, so those two
rows do not compare the same netlist. The lane width for CANDIDATES = 3
(98.064 um) is scaled from its synthesis area by the ratio of placed to
synthesized area at CANDIDATES = 2 (1.17), and has not been placed.

Final figures
-------------

The reports give these lines for the flow constraints, in which scan_en and
test_mode are free::

   psr_lane  slow corner: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 37.3 ps
   psr_lane  fast corner: setup WNS 90.3 ps, TNS 0.0 ps, hold WNS -1.3 ps, TNS -6.4 ps
   psr_hash  slow corner: setup WNS 40.4 ps, TNS 0.0 ps, hold WNS 40.6 ps
   psr_hash  fast corner: setup WNS 186.4 ps, TNS 0.0 ps, hold WNS 4.0 ps

With the functional constraints the lane's setup WNS at SS is +38.8 ps and
the hash partition's is unchanged. The clocks are ideal at this stage, so
the hold figures only show that no path is far off. Hold is repaired after
the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Scan flops
     - Worst setup path
   * - psr_lane
     - 19,152
     - 5.2%
     - 4,609 in 4 chains
     - Flow: scan_en to SE of u_index.g_candidate[0].stage1_magnitude[378]
       through the enable's buffer tree (fanout 77 at its last buffer).
       Functional: u_index.g_candidate[0].stage1_magnitude[168] to
       u_index.g_candidate[0].stage2_distance[78], 22 cells of a carry
       ripple through full and half adders.
   * - psr_hash
     - 15,345
     - 23.7%
     - 2,256 in 4 chains
     - gen_stream[3].u_stream.dec_changed to u_frame.changed_count[11],
       26 cells, a carry ripple through 10 half adders and 3 full adders
       of the changed-tile count

Not checked
-----------

The clock tree, routing, parasitics and the drop analysis are not part of
these runs. The power source points in each partition's
``power_sources.toml`` assume the top's M7 straps at the offsets written in
that file.
