First placement and global route of the top
=============================================

psr_top was taken through synthesis, the floorplan with the five
partitions, placement with repair at SS and FF and the first global route,
with ``make grt-psr_top`` at four threads. The partitions stand in as their
abstract views (LEF, and Liberty written one corner per session) from their
placed databases at the same commit, so paths inside them are the views'
arcs. Clocks are ideal at this stage. Global route is followed by no repair,
so its slack shows the wires that repair has yet to buffer.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at placement (SS)
     - Setup WNS / TNS at global route (SS)
     - Overflow
     - Worst channel cuts (north, south)
   * - 1
     - first run with the partitions' placed views
     - +1.6 ps
     - -181.4 ps / -174.8 ns
     - 0
     - 385, 343 nets
   * - 2
     - lane select of the composer from a register, scan_en bounded by its
       shift budget in the flow
     - -1.0 ps
     - -131.8 ps / -13.1 ns
     - 405 on M6, north channel
     - 401 nets (north)
   * - 3
     - the composer's reset through a register of its own
     - +0.6 ps
     - -61.4 ps / -0.75 ns
     - 0
     - not kept
   * - 4
     - adders mapped by ABC instead of the kit's half-adder chains
     - -2.5 ps
     - -371.8 ps / -17.1 ns
     - 315 on M6, north channel
     - 383, 448 nets

Runs 1 to 3
-----------

Run 1 lost most of its slack on scan_en, which the flow SDC leaves free so
that hold repair also covers the shift paths. Its 4,400-flop tree was timed
against the functional clock::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_composer.g_lane[0].u_port.g_entry[6].stored[70]$_DFF_P_
                               -181.4   slack (VIOLATED)

scan_en switches only in shift mode, so the flow now bounds it by the
10 ns clock's shift budget (set_max_delay 3300). With the functional
constraints the worst path of run 1 was the composer's beat register, 68 ps
short behind a six-bit compare that chose the lane::

   u_composer.emit_column[1] -> ... -> u_composer.dsi_data[31]   -67.7 ps

emit_first became a register and the beat register lost its enable and
reset (run 2). The worst path of run 2 then started at the core reset
synchronizer in the west channel and ended in the composer at the far end
of the south channel, 1010 ps through nine buffers::

   u_core_reset.stage2 -> ... -> u_composer.g_lane[1].u_port.read_pointer[1]   -131.8 ps

The composer now takes the reset through a register of its own (run 3).
Runs 2 and 3 were made on the way to one commit, which holds both changes.
Its worst path is a 16-bit FRAMES counter mapped as a chain of 16 half
adders (-61.4 ps), which run 4 addresses.

Run 4
-----

With the kit's adder map off, the counters met timing at placement, but the
global route overflowed on M6 in the north channel (315 gcell edges) and the
worst path became an unbuffered 55 fF wire in the composer's issue logic
(510 ps through one NOR2x1). The north channel carries 383 nets at the west
edge of u_hash against 448 M4 and M6 tracks, 190 of them render bits bound
for the hash partition and 151 the pin stage's own nets. Run 2 overflowed
as well (405 on M6 at 401 nets), while runs 1 and 3 put the same cut at 385
nets and routed it without overflow, so the channel sits at its limit and
placement noise decides.

The plan's fallback, in which the hash partition forwards streams 1 and 2
to its neighbours, is not applied. The review found that it raises the cut
while the lanes' stream ports stay on their north edges (item S4 of the
design review). Moving each lane's stream and decision ports to the edge
that faces u_hash, together with the forwarding, was estimated at about 305
nets at the worst cut from the measured mix of run 1, but has not been
routed. That choice is open and must be made before the outlines freeze.

What was not checked
--------------------

Clock tree, repair after global route, detailed routing and flat timing
were not run at the top. The figures rest on the partitions' placed views,
whose SRAM paths use a typical-only view, so they are estimates.
