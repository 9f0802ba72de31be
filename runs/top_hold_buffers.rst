Top hold buffers by class
=========================

Run top-19 holds 2,278 hold buffers in psr_top, 15% of its 15,641 cells:
2,002 from the repair after the clock tree, 21 from global route and 255
from the routed ECO's timing round, as the databases of those stages list
them. ``make hold-classes`` (scripts/hold_classes.py) traces the worst hold
path through each buffer in both modes at FF and SS, on the top's final
netlist and SPEF with the partitions' views, and sorts the buffers by the
path's start and end and by the mode and corner of its least slack. For a
path from or to a port only func is read, because the script's shift
session picks another reference register for the port budgets than
sign-off's shift run, while the two modes share the clock tree and the
inputs' zero hold budget. A path that has the same slack in both modes
within 0.5 ps counts under "both".

Classes of run top-19
---------------------

::

   class                                 buffers  both FF  func FF  func SS  tree  GRT  ECO  surplus
   render input to pin stage                1204        0     1204        0  1102    1  101      397
   scan hop between top registers            527       59      468        0   497    1   29      172
   partition to composer                     415        0      338       77   303   19   93      164
   top to partition, other                    44       44        0        0    44    0    0       27
   ring domain                                38        5       33        0    37    0    1       18
   partition to top, other                    26       25        0        1     0    0   26       14
   top register to top register               12       12        0        0     9    0    3        4
   render pin stage to partition              10       10        0        0     8    0    2        6
   scan hop, port or partition and top         2        0        2        0     2    0    0        2
   total                                    2278                                                 804

Shift alone sets no buffer, and neither does SS in shift. Surplus counts
the buffers that their path could lose and still keep 5 ps of hold at
sign-off, taking each buffer's own delay at FF.

**Render inputs.** The 432 render data, tile and last pins carry 301
buffers a stream, about three a pin. The design's worst hold path at sign-off, +3.3 ps
at FF in both modes, is one of them (render3_data[50] to
g_stream[3].u_pin.skid_data[50]). The specification gives the inputs a hold
budget of zero from the registers' mean clock arrival. At FF the reference
register's clock is timed early (333.6 ps) and the capturing register's
late (393.3 ps), each with 5% of on-chip variation over the whole insertion
and without a common-path credit, since the launch is a port. With 8 ps of
uncertainty and 2.3 ps of hold time, the pin's own path of about 38 ps
(input buffer and two gates) falls some 30 ps short. The capturing skid
registers are not late as a group: their median arrival at FF is 357.7 ps
against a mean of 358.6 ps. Clocking them about 30 ps earlier at FF would
remove two buffers a pin, and their paths on to the pin stage's other
registers have 32.7 ps of hold to spare. But the pad buffers that would set
that lead are twice as slow at SS, so the skid registers would come about
58 ps before the mean at SS, beyond the 47.15 ps port skew limit. This
class has no cause that the tree can remove.

**Scan hops.** 520 of the 532 buffers on scan hops sit on hops between two
flops on one clock leaf. A direct QN to SI hop misses hold at FF by itself
there, with the 8 ps of uncertainty, so ordering the chains by leaf, as the
partitions do, would leave them. The top's chains have 1,024 hops within a
leaf and 1,982 across leaves, and only 12 buffers sit on the latter.

**Partition to composer.** The lanes' read data reach the composer's answer
registers with the views' early derate of 0.86 on their output arcs (see
the README, Timing views at the top). These are the only class set at SS
(77 buffers).

Hold margin of the repair after the tree
----------------------------------------

A third of the buffers (804) leave their path at least 5 ps of hold to
spare once routed. They come from the repair after the tree, which works to
a 10 ps margin on placement estimates. Two runs from the same placement
passed a lower margin to the tree stage (HOLD_SLACK_MARGIN on the tree's
command line), with the flow otherwise at commit da240dc, and were judged
with sign-off's slack and clocks checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Margin after the tree
     - Hold buffers (tree, GRT, ECO)
     - Setup, SS
     - Hold, worst corner
     - Port skew
   * - top-19
     - 10 ps
     - 2,278 (2,002, 21, 255)
     - +15.4 ps
     - +3.3 ps (FF)
     - 31.3 ps
   * - top-22
     - 5 ps
     - 2,177 (1,535, 125, 517)
     - +8.2 ps
     - +2.5 ps (FF)
     - 37.9 ps
   * - top-21
     - 0 ps
     - 2,123 (1,273, 312, 538)
     - -18.5 ps (29 endpoints)
     - +0.4 ps (TT)
     - 38.3 ps

The buffers that the tree stage no longer placed came back at global route
and in the routed ECO, where repair on the extracted layout found 654 and
1,083 endpoints short of hold. The totals fell by 4% and 7% while setup
lost 7 and 34 ps and hold lost 0.8 and 2.9 ps, and run top-21 missed setup
at SS on the reset's fanout into the pin stage. The 8 ps hold uncertainty
stands and margin is not traded for cells, so the flow keeps 10 ps.

No class has a cause that the clock tree, the scan order or the placement
can remove, and the count stays. The classes of runs top-21 and top-22 are
in the same form from ``make hold-classes`` on their databases. Drc, LVS
and the other sign-off checks were not run on them.

Delay cells (release 1.1)
-------------------------

The flow's copy of the platform's dont-use list bars every cell that
matches ``*xp*``, and with it the kit's delay cells HB1xp67 to HB4xp67.
repair_timing -hold picks its own hold cell (the installed OpenROAD has no
option to name one), so it used BUFx2, about 12 ps at FF, and a render
input that needs about 30 ps took three of them. Runs top-hb-* repeat the
repair after the tree on the clocked database of run rel-1.0, with its 2,002
hold buffers removed, the hook's clocks and constraints, and four threads.
With HB4xp67 freed for the hold repair alone, the repair reports
``HB4xp67_ASAP7_75t_R is the buffer chosen for hold fixing``, whose delay
is about 38 to 45 ps at FF.

.. list-table:: Hold repair after the tree (placement parasitics)
   :header-rows: 1

   * - Run
     - Hold cells inserted
     - Placed cells
     - Setup at SS
     - Hold at FF / SS
   * - rel-1.0
     - 2,002 BUFx2
     - 15,274
     - -0.2 ps
     - +9.8 / +8.8 ps
   * - top-hb-0 (stock, repeated)
     - 1,991 BUFx2
     - 15,263
     - -0.2 ps
     - +9.7 / +10.2 ps
   * - top-hb-1 (HB4xp67 allowed)
     - 1,047 HB4xp67
     - 14,319
     - -0.2 ps
     - +10.0 / +9.4 ps
   * - top-hb-2 (as top-hb-1, port buffers behind delay cells removed)
     - 1,047 + 98 HB4xp67
     - 13,985
     - -0.2 ps
     - +10.0 / +10.0 ps

The setup miss of -0.2 ps is the reset's path into u_lane3/rst_n, which is
there before the hold repair and is repaired at global route. At global
route, top-hb-1 held 14,377 cells against 15,338, and 37 endpoints were
short of the routed ECO's 5 ps margin against 73. Slew repair and setup
repair, run with the delay cells free and with work to do, used none of
them. In top-hb-2 each of the 432 render inputs had its delay cell right at
the pin followed by the port buffer. The delay cell is itself a buffer, so
the port buffer was removed, and the repair then added 98 more delay cells,
334 cells fewer in all.

With a delay cell nearly every hold path holds exactly one cell (1,041
chains for 1,047 cells in top-hb-1), so a stage that removes surplus hold
cells after routing would find about 48 that keep 5 ps without them, and
none at 10 ps. The same bookkeeping on the routed top of run rel-1.0 found
630 of its 2,278 BUFx2 removable at 5 ps, but buffers in series can each
qualify alone and not together, so such a stage would have to remove one at
a time and time again after each. The flow therefore frees HB4xp67 for the
hold repairs after the tree and in the routed ECO's timing round, removes
the port buffers behind the render inputs' delay cells, and has no removal
stage. What limits each class then:

* Render inputs (432 cells, about 98 after the port buffers go): the zero
  hold budget at FF, one cell a pin.
* Lanes' read data into the composer (296): hold at SS, set by the views'
  early derate of 0.86. None can go.
* Scan hops within a clock leaf (249): hold at FF of a direct QN to SI hop
  with the 8 ps uncertainty, one cell a hop.
* Other paths (70): hold at FF.

These figures come from placement parasitics and from global route. The
top's routed figures are in the runs table.


Run top-s15-1
-------------

Run top-s15-1 built the top of release 1.1's first commits on the
partitions of run s15, with the delay cells freed and the render port
buffers removed behind them. After the tree it held 14,159 cells with
2,031 delay cells, against 1,145 in run top-hb-2::

   [INFO RSZ-0032] Inserted 1667 hold buffers.
   [INFO FLW-0972] Removed 432 port buffers behind delay cells
   [INFO RSZ-0032] Inserted 115 hold buffers.

The delay cells sat on scan hops into the composer (838), on the lanes'
read data into the composer (355) and on the render inputs, where 324 of
the 432 pins took two delay cells. The pin stages' data entries had lost
their reset term in the same commits, so the render pins reached their
registers through one gate less and needed more than one delay cell's
worth of hold. Global route held 14,203 cells without overflow, and
detailed route ended clean. The routed ECO's design round then resized 114
cells and added 42 buffers for slew, and its detailed route stayed at 828
violations from its fourth iteration on, shorts and spacing on M2 to M6 in
the north channel between x = 100 and 260 um, among the render nets to
u_lane3 and the hash partition's stream 3::

   [INFO DRT-0199]   Number of violations = 828.
   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
   Short              121     82      0    168      0     24      0    140

The timing round's incremental global route then stopped with GRT-0116
(congestion), so the run has no final database. The cause was not
isolated. The one change in the north channel against run rel-1.0, whose
design round routed clean, is that each render pin's delay cell, the
weakest buffer of the kit, drove the net into the channel in the place of
its port buffer, so run top-s15-2 keeps the port buffers and only frees the
delay cells.

Runs top-s15-2 and top-s15-3
----------------------------

Run top-s15-2 kept the render port buffers and freed only the delay cells.
It held 14,476 cells after the tree, and its routed ECO's design round again
stopped short, at 2,093 violations in the north channel, among top port
nets (scan_in[4], scan_out[7], dsi_data[83]), the render nets and the
supplies. Its timing round cleared them, and sign-off of the result read::

   fail setup/func/SS: -0.015754 ns (at least 0), u_lane3/in_ready to g_stream[3].u_pin.hash_tile[1]$_DFFE_PP_/D; 27 of 6989 endpoints miss
   fail slew/func/TT: 116.61 ps (at most 60), u_composer.credits[1]$_DFFE_PP_/CLK; 12 of 3012 pins over
   fail slew/func/SS: 1 pins over; worst wire6683/A 0.3704 ns (at most 0.32)
   fail placed_cells: 14688 (at most 14000)
   fail top_own_power_mw: 8.4777 (at most 8.41)

with the chip at 55.45 mW in the workload (target 70 mW). Its composer
flop that had lost its pin access was moved by the ECO's route and left
with a slow clock branch.

Run top-s15-3 is the same top with the flow of release 1.0, BUFx2 hold
buffers and no delay cells, on the same partitions and RTL. Its routed
ECO's design round routed clean::

   [INFO DRT-0199]   Number of violations = 0.

So the delay cells are the one change that both failing runs share and
run top-s15-3 lacks. Run top-s15-3 ended with 17,468 cells, 4,582 of them
BUFx2, against 15,641 in release 1.0, because the render pins, with the pin
stages' data reset gone, reached their registers through one gate less and
needed more hold delay. Its sign-off read 55.67 mW for the chip and
8.70 mW for the top's own cells, no DRC or router violation, and::

   fail setup/func/SS: -0.031003 ns (at least 0), u_lane3/in_ready to g_stream[3].u_pin.hash_tile[3]$_DFFE_PP_/D; 26 of 6989 endpoints miss
   fail hold/func/FF: -0.0048 ns (at least 0), u_composer.dsi_data[62]$_DFF_P_/QN to u_composer.g_lane[2].u_port.g_entry[0].stored[59]$_DFF_P_/SI
   fail slew/func/TT: 117.24 ps (at most 60), u_composer.credits[1]$_DFFE_PP_/CLK; 12 of 3012 pins over
   fail placed_cells: 17463 (at most 14000)

The pin stages' RTL change is undone, so the committed top is release
1.0's. Its levels item also failed, because that RTL changed while the
sign-off ran. The setup miss into the stream 3 pin stage and the slew of
the composer's clock pins came in both top-s15-2 and top-s15-3, with and
without the delay cells; their causes were found in runs top-s16-* (see
the top's back-end record, Release 1.1). Both runs with delay cells had
flops whose pins lost their access points in the routed ECO's design round
(FLW-0985), which run rel-1.0 never had, and whose timing round cleared
them. At commit 6963e0e the flow kept BUFx2 for hold; runs top-s16-b to
top-s16-d below brought the delay cells back.


Runs top-s16-a to top-s16-d
---------------------------

The delay cells came back once the causes of the routed misses were found
(see the top's back-end record, Release 1.1). Each run below adds its
changes to the one before it, from the same synthesis and floorplan on the
partitions of run s15, at four threads; cells are counted at the placed
database of the tree stage and at the final one, fillers, taps and the
partitions left out:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells after the tree
     - Cells after the tree
     - Final cells
   * - top-s16-a
     - release 1.0's BUFx2 hold repair, with the leaf split, setup margin
       and resistance-aware global route
     - 348 at placement + 1,823 after the tree (BUFx2)
     - 15,472
     - 15,626
   * - top-s16-b
     - HB4xp67 freed for the hold repair after the tree and in the routed
       ECO's timing round; tree of BUFx12f without dummy loads
     - 348 BUFx2 + 783 HB4xp67
     - 14,281
     - not finished (stopped for top-s16-c)
   * - top-s16-c
     - no hold repair at placement; scan chains ordered by clock leaf
     - 901 HB4xp67
     - 13,967
     - 14,146
   * - top-s16-d
     - leaves chained by distance; port buffers on inputs only
     - 998 HB4xp67
     - 13,792
     - 13,895

**Hold at placement.** The repair after placement works against ideal
clocks, and its 348 BUFx2 stayed when the repair after the tree added its
delay cells. Without it, top-s16-c took 901 delay cells after the tree in
the place of 348 + 783 cells.

**Scan hops.** On the clocked database of top-s16-b (placement parasitics,
FF, the hold cells of the hops taken out), none of the 1,057 hops between
two flops of one clock leaf was short of hold, while 124 of the 1,949 hops
between leaves were, and 276 of those hops carried hold cells. The top
therefore orders its chains by clock leaf after the tree, as the
partitions do (scan_chains_clock.txt; the stitched order stays in
scan_chains.txt). Taken in stitched order, the leaves followed each other
across the channels: the hops of top-s16-c added up to 16,736 um against
13,825 um as stitched, and global route put 123 buffers on 58 nets, most
of them such hops. Run top-s16-d takes the leaves by distance, each from
flop to nearest flop and on to the leaf with the flop nearest to the last
one: 8,057 um of hops, 11 of them over 40 um (33 in top-s16-c), and 25
buffers at global route.

**Output port buffers.** buffer_ports gave every output a buffer, 152
cells in top-s16-c, though the flops and gates behind most outputs stand
by their pins. Only the inputs get one now, and repair buffers the output
nets that need it.

The delay cells again left flops whose pins lost their access points in
the routed ECO's design round of top-s16-c (FLW-0985, 66 violations after
the round), and the timing round's reroute cleared them, as in top-s15-2:
sign-off found no DRC or router violation in top-s16-c.

**The cell target.** Three attempts have now missed 14,000 placed cells
with a top that sign-off passes otherwise: the delay cells (top-s15-2,
14,688, which failed setup and slew), the delay cells with the hold repair
at placement gone and chains by leaf (top-s16-c, 14,146, every item passed
but the levels item, since mended, and this goal), and top-s16-d, which met
it at 13,895 cells but failed sign-off's port_buffers item on five
scan_out ports fed straight from partition pins and its port skew at SS
(56.9 ps against 47.15 ps). The committed flow is top-s16-c's, and the
goal stays listed at 14,146 cells. What the next attempt would take from
top-s16-d: the chains by distance (98 global-route buffers fewer) and port
buffers on the outputs that sign-off requires them on; the cause of its
port skew was not found.

What limits each class in top-s16-c (final database): 912 hold cells, of
which the render inputs take about one delay cell a pin against their
zero hold budget at FF; 1,112 repair buffers from placement on the long
channel nets; 616 port buffers; 304 tree buffers and 67 tap and pad
buffers; 7,624 cells of logic and 3,018 flops from synthesis; 36 spare
cells for the ECOs.

Release top (run rel-1.1)
-------------------------

``make hold-classes`` on the build of run rel-1.1 (the released top,
14,637 placed cells) counts 1,072 hold cells::

   class                                     buffers   both FF   func FF   tree    GRT    ECO  surplus
   render input to pin stage                     529         0       529    434      0     95      103
   partition to composer                         411         1       410    381      0     30        4
   partition to top, other                        45        45         0     45      0      0        0
   scan hop between top registers                 42         8        34     38      1      3        2
   top to partition, other                        20        20         0     20      0      0        2
   ring domain                                    17         0        17     17      0      0        3
   top register to top register                    8         8         0      6      0      2        0
   total                                        1072                                              114

(The columns of the SS corner and of shift alone are all zero and left
out here.) Every class is set at FF, most of them in func alone. Surplus
counts the cells that their path could lose and keep 5 ps of hold, each
judged alone by its own delay at FF; cells in series can each qualify
alone and not together, so 114 is an upper bound. Removing them all would
leave the top at 14,523 cells, still above the goal of 14,000, so a
removal stage was not added for release 1.1.
