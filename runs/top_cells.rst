Top cells: synthesis with ABC's area script
===========================================

The top's goal of at most 14,000 placed cells was missed in run rel-1.1
(14,637 cells; 14,684 in the ECO revision) after three attempts on its hold
cells, scan order and port buffers (runs/top_hold_buffers.rst). This record
takes the fourth, at the logic that synthesis gives the top.

Where the top's logic goes
--------------------------

``scripts/cone_cells.py`` sorts the combinational cells of a flat top
netlist by the register groups whose D, SI, SE or ENA cone reaches them,
and sums their power from sign-off's power/instances.tsv of the same
netlist. On the final netlist of run rel-1.1 with that run's power report::

   python3 scripts/cone_cells.py build/psr_top/results/asap7/psr_top/base/6_final.v \
       --power build/signoff/psr_top/power/instances.tsv

   cone                                       cells  buffers      mW
   pin stage                                   3783     1578   0.116
   composer dsi data                           3297      312   0.887
   none                                        2115     1494   3.929
   composer control                             676      105   0.080
   composer answer entries                      499      483   0.088
   u_ring_node                                  479       87   0.001
   u_status                                     369       86   0.004

("none" holds the clock tree and the port and repair buffers on the way to
the partitions and output ports; buffers include the hold cells.) The
composer's 96 scanout data registers take their beat from sixteen answer
entries, a 4:1 multiplexer of entries in each read port behind a 4:1
multiplexer of lanes: 2,985 cells of logic, about 31 a bit, which draw
0.887 mW of the top's 1.869 mW of other logic. ABC maps the top with the
flow's speed script, which rebuilds the logic five times over for delay
(``&syn2``, ``&if -g``, ``&synch2``, ``&nf``) and then buffers, and 433 of
its buffers stayed through the floorplan's buffer removal into placement.

Trials
------

Each trial ran the top's flow at four threads from the partition views of
run rel-1.1, so that only the top changed. Placed cells leave out the five
partitions, as sign-off's count does; "logic" is synthesis' count without
its buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from release 1.1
     - Synthesis, logic and flops
     - Placed
     - After the tree
     - Result
   * - rel-1.1
     - none
     - 10,221
     - 12,959
     - 14,353
     - 14,637 cells at sign-off
   * - top-s21-a
     - composer beat as one AND-OR of all sixteen entries (RTL variant)
     - 8,954
     - 11,913
     - 13,244
     - global route failed (GRT-0116): 1,340 overflowed edges, 415,198 um of
       wire against 266,441 um
   * - top-s21-b
     - as top-s21-a, with ABC's area script
     - 9,106
     - 11,526
     - 12,854
     - global route failed (GRT-0116): 1,074 edges, 322,989 um
   * - top-s21-c
     - each lane's AND-OR in its read port, lanes AND-ORed in the composer
       (RTL variant)
     - 10,225 (area script: 10,059)
     - not placed
     -
     - no gain with the speed script
   * - top-s21-d
     - as top-s21-c with the selects and each lane's part kept as nets,
       area script
     - 9,692
     - 11,953
     -
     - stopped: no gain over top-s21-e
   * - top-s21-v
     - timing-driven placement's repair kept virtual
       (GPL_KEEP_OVERFLOW = 0)
     - 10,221
     - 13,179
     -
     - stopped: 1,820 repair buffers in 593 nets after placement
   * - top-s21-e
     - ABC's area script (ABC_AREA = 1), RTL of release 1.1
     - 9,673
     - 11,969
     - 13,338
     - 13,543 cells at the final report, setup +14.9 ps at SS and hold
       +4.2 ps at FF

The AND-OR of all sixteen entries (top-s21-a) cut the composer's data cone
from 3,279 to 1,898 cells in synthesis, but it drew the four answer queues
from below their lanes to one heap south of u_hash, so that each lane's read
data crossed the channel to it, and global route overflowed; the layout
picture of its placement shows the heap. Kept per lane (top-s21-c), the
AND-OR is mapped by the speed script into the same multiplexer tree as
before (3,281 cells), and with the lanes' parts kept as nets and the area
script (top-s21-d) it placed no fewer cells than the area script alone on
the unchanged RTL. Neither RTL variant is kept: the gain is the script's.
Without the placement's own repair buffers (top-s21-v), the repair after
placement found 604 slew violations on the long channel nets and inserted
more buffers than it saved.

The area script (``strash``, ``dch``, ``map -B 0.9``, then buffering and
sizing for the clock) maps the composer's data cone in 2,415 cells against
2,985, the whole top in 9,673 cells of logic and flops against 10,221, and
leaves none of its buffers to placement (433 in run rel-1.1). The top's
paths are set by its channels, ports and clock tree, not by logic depth:
after the tree, setup at SS was +3.5 ps (output ports status_*, whose
budget of 470 ps the hold cells on them also load) against +31.1 ps in run
rel-1.1, and after the global route's repair +1.4 ps against +0.5 ps; hold
was +4.0 ps at SS and +6.6 ps at FF after global route. Its global route
kept resistance-aware layer assignment without GRT-0183. The partitions
keep the speed script.

The flow now sets ABC_AREA = 1 for the top (flow/psr_top/config.mk, commit
ca74869), and the committed configuration gives top-s21-e's synthesized
netlist (compared with the file's source paths left out).

Sign-off of the area script (run rel-1.1b)
------------------------------------------

Run rel-1.1b is one ``make signoff`` of commit ca74869 from an empty
build (runs/make_signoff.rst, Release 1.1, second cut). Its top is
top-s21-e again, cell for cell: 13,543 placed cells at final, and sign-off
passes every item of the top but its record (below):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run rel-1.1 (speed script)
     - Run rel-1.1b (area script)
   * - Placed cells (goal at most 14,000)
     - 14,637
     - 13,543
   * - Synthesized cells, registers
     - 11,567, 3,012
     - 10,425, 3,012
   * - Cell area
     - 2,232.9 um2
     - 2,141.5 um2
   * - Chip power, top's own cells
     - 54.66 mW, 7.68 mW
     - 54.52 mW, 7.54 mW
   * - Setup at SS, hold at FF
     - +15.5 ps, +3.2 ps
     - +14.9 ps, +4.2 ps
   * - Flat timing, func setup at SS and hold at FF
     - +17.1 ps, +4.9 ps
     - +16.9 ps, +6.7 ps
   * - Clock latency, skew, port skew at SS
     - 636.9, 79.0, 39.1 ps
     - 613.5, 63.1, 28.4 ps
   * - Static IR drop
     - 1.50%
     - 1.62%
   * - Wire length
     - 239,420 um
     - 257,955 um

The goals item passes, the cell goal with it. The record item failed,
because runs/signoff.csv still held run rel-1.1's synthesized cells, cell
area and wire length, which the script moved by 10%, 4% and 8%; the
record of the base top was renewed with ``signoff run signoff/psr_top.toml
--record`` on this build. This run's route kept resistance-aware layer
assignment (no GRT-0183, unlike run rel-1.1), and its top registers sit
23 ps earlier at SS, with 63.1 ps of skew against 79.0 ps. The wire grew
by 8%; whether the other placement or the layer assignment made that was
not separated.


Release 1.3: four answer entries a lane (run rel-1.3a)
------------------------------------------------------

Release 1.2's scanout mend kept six answer entries a lane in the composer,
which took the top to 15,914 placed cells and its ECO revision's own
cells to 8.416 mW (run rel-1.2c), over both goals. Commit d1690ff keeps
four entries and counts a lane's next column as free while it leaves
(Specification, Scanout composer). Run rel-1.3a built commit ae8a67b
(that design) from an empty build on a host that took about 1.9 times as
long as run rel-1.2c's: ``make signoff`` took the partitions to GDS
(psr_hash 5,497 s, psr_lane 7,904 s), and since the whole run would not
have ended in the time there was, the rest ran by its own make targets on
the same build, with the top's flow at eight threads (commit 00a91a8;
the stages up to global route gave the same figures as a trial at four
threads): ``make final-psr_top`` 5,862 s, both partitions' ECO revisions
beside it, then ``make eco-revision-psr_top`` (3,292 s). psr_lane,
psr_hash and both their ECO revisions are at ``SIGNOFF PASS`` on this
build (30 passed each), and their record items pass against run
rel-1.2c's figures.

.. list-table::
   :header-rows: 1

   * - Figure of psr_top
     - Run rel-1.2c (six entries)
     - Run rel-1.3a (four entries)
   * - Synthesized cells (sign-off's size figure)
     - 12,656
     - 10,081
   * - Placed cells (goal at most 14,000)
     - 15,914
     - 13,781
   * - Cell area
     - 2,617.2 um2
     - 2,157.1 um2
   * - Own cells' power in the workload (goal at most 8.41 mW)
     - 8.39 mW
     - 7.92 mW
   * - Setup at SS, hold at FF
     - +13.2 ps, +5.3 ps
     - +10.9 ps, +5.2 ps
   * - Wire length
     - 276,857 um
     - 260,220 um
   * - Port skew of clk at SS, TT, FF (at most 47.15 ps)
     - 28.0 ps at SS
     - 27.4, 39.6, 51.35 ps (fail at FF)

At the flow's stages the top had 11,705 cells after detailed placement,
13,435 after the tree (1,239 hold buffers), 13,571 at global route (setup
+0.4 ps at SS, hold -3.2 ps at FF), and the routed ECO's rounds changed
176 and 87 cells. ``signoff run signoff/psr_top.toml --record`` on this
build passed 29 items; goals passed (13,781 placed cells, 7.92 mW of own
cells); clocks failed on the port skew at FF alone; levels failed because
the partitions' sign-off runs had not yet run on the build. The record of
psr_top in runs/signoff.csv comes from this run, its power_mw from the
rerun of the power, bench and goals checks with ``--record`` once the
partitions' runs were in: 54.75 mW of chip power in the workload
(55.24 mW in run rel-1.2c), the top's own cells 7.92 mW.

The ECO revision of the top, built on this base, placed 13,864 cells
(setup +13.0 ps at SS, hold +5.2 ps at FF, cell area 2,166.9 um2, wire
263,096 um); its route left no short against a partition, so the shorts
stage wrote its input unchanged. Its sign-off ran only the checks that
give the record's figures (size, placement, routing, parasitics, power,
slack, clocks, constrained, exceptions and goals, then power, bench and
goals again once the ECO partitions' runs were in), with ``--record``:
all passed but clocks, which failed on the same port skew at FF (51.44 ps
on u_ready_reset.stage2; the ECO keeps the base's tree). Its own cells draw
7.94 mW in the workload (at most 8.41 mW; 8.416 mW in run rel-1.2c), and
the chip 54.72 mW.

Port skew at FF
~~~~~~~~~~~~~~~

The late register was u_ready_reset.stage2 (0.3218 ns at FF against a
mean of 0.3732 ns over 1,028 port registers). Its tap, clk_tap_upper_0,
holds only u_ready_reset's two registers at (6.1, 106.4) um, beside the
clock port, so its trunk has almost no delay and the tap balance gave it
twelve RVT BUFx4 pads, each 17.1 ps at the fast corner and 34.1 ps at the
slow one. The taps' latest registers arrive at 325.2 and 537.6 ps, 1.65
times later at the slow corner, so no count of such pads reaches both:
twelve left the tap at 291.0 ps (34.2 early) and 556.2 ps (18.6 late).
A chain of LVT BUFx4 adds about 14.6 and 25.4 ps by the library's tables
(1.74 times; 14.4 and 25.7 ps measured). The balance now takes, for each
tap, the counts of both kinds that bring the worse corner closest to its
target, chosen again after each pad (flow/psr_top/after_clock_tree.tcl,
commit 816f682). At the tree stage of this run's placement, rerun with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - RVT pads (run rel-1.3a)
     - RVT and LVT pads
   * - clk_tap_upper_0 against its targets, fast and slow
     - -34.2, +18.6 ps (12 pads)
     - -16.8, +9.6 ps (1 RVT, 14 LVT)
   * - Worst other tap, worse corner
     - 25.0 ps (clk_tap_north_0)
     - 11.7 ps (clk_tap_north_0)
   * - Pad buffers on the taps
     - 88
     - 106 (29 RVT, 77 LVT)
   * - Hold buffers of the tree stage
     - 1,239
     - 1,010
   * - Cells after the tree
     - 13,435
     - 13,226

The route, the finishing and sign-off of this balance have not run, so
whether the port skew passes at FF is not known yet.
