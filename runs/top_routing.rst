Top back end: channels, clock tree and routing
===============================================

psr_top was taken from the placement of run 4 (see the record of the first
top placements) through a wider floorplan, placement, a judging global
route, the clock tree with the partition branch and global route with
repair, with ``make grt-psr_top``, ``make cts-psr_top`` and ``make
route-psr_top`` at four threads. The partitions stand in as
their placed views (LEF, and Liberty written one corner per session), so
every figure that passes through a partition is an estimate.

North channel overflow
----------------------

The congestion map of run 4 put all of its 315 M6 overflows in the north
channel, in rows 1 to 5 um above the partitions and between x = 130 and
175 um, which is the east half of u_lane1 and the channel west of u_hash.
The worst cut there carried 383 nets and used 699 of its 762 M2, M4 and M6
tracks (92%). The logs of the four runs give the same cut 681 to 702
tracks. Run 2 overflowed as well (405 on M6 at 401 nets), which the earlier
runs table lists as 0, and runs 1 and 3 stayed clear at 692 and 681. The
channel had no margin, so whichever placement used a few more tracks at the
cut overflowed.

Run 4 differs from run 3 in its placement, not in its floorplan. With the
adders mapped by ABC the top grew from 2,635 to 2,726 um2 of cells and the
global placer's wire length from 211 to 243 mm. The picture of run 4 shows
the pin stage filling the whole height of the north channel from x = 90 to
330 um, so the local pin access took M2 (286 of 314 tracks at the cut) and
pushed the through routes to M6. In empty stretches of the channel 3 of the
9 M6 tracks of each gcell already count as used. The M7 straps' via stacks block single M6 tracks only at their own columns, so
they do not set the cut. The pin layer (M5) is vertical and does not take
part in the horizontal cut.

Runs 5 and 6 tried capacity instead of a router setting. The outline's
channel target went from 11.9 to 13.5 um, which adds 104 tracks to the cut
(866 in all), so run 4's demand would use 81% of it. That outline breaks
the requirement that top channels be at most 12 um wide, so it was taken
back after these runs (see the end of this record), and runs 5 and 6 only
show how much the cut needs. With the 2:1 die the width
follows, and the vertical channels come out at 11.88 um instead of 10.8.
The M7 straps over the partitions now follow the specification's scheme
(two VDD straps a lane and two a hash partition, each centred in its slice,
VSS 1.92 um beside), which the partitions' sign-off already takes as its
feed points. The old scheme had three VDD and two VSS straps a lane, at
offsets that no partition was fed from.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - North and south channels
     - Worst north cut (nets, tracks used)
     - Overflow
     - Setup WNS at placement (SS)
     - Setup WNS at global route, no repair (SS)
   * - 4
     - 399.6 x 199.8
     - 11.88 um
     - 383, 699 of 762
     - 315 on M6 (north), 10 (south)
     - -2.5 ps
     - -371.8 ps
   * - 5
     - 406.08 x 203.04
     - 13.5 um
     - 396, 678 of 856 (west of u_hash 384, 723 of 856)
     - 0
     - +13.4 ps
     - -112.1 ps

The channel report of run 5::

   Overflow in the north channel: M2 0, M4 0, M6 0
   Gcells at 90% or more of capacity: M2 13.0%, M4 20.0%, M6 9.1%
   Worst cut of the north channel: east of u_lane1, 396 nets
   Overflow in the south channel: M2 0, M4 0, M6 0
   Worst cut of the south channel: east of u_hash, 417 nets

Clock tree
----------

The partitions' clock pins are taken off the net before the tree is built,
because the tree builder would put them on its macro tree, balanced by the
views' clock tree path (3.4 ns in a placed view). After the tree a branch
of BUFx16f repeaters leaves the clock port, runs down the west channel and
along the south channel, and ends in a BUFx24 below each partition's pin.
Buffers ahead of the register tree's root, or ahead of a partition's own
buffer, then balance each pin against the top's mean register arrival plus
the lead that the partition's view carries.

A placed view has no tree inside and its arcs count from its pin, so its
lead is 0 and the pin is balanced to the registers. The partitions' own
trees (236 ps for each from its clock tree log) are reported beside it, and
a routed view brings its lead in by its clock tree path. Placed views load
the pin with about 400 fF, so the branch is slow and the register tree was
padded by ten buffers::

   [INFO FLW-0966] Top registers at 492.8 ps, partition registers due at 733.3 ps
   [INFO FLW-0967] Added 10 buffers ahead of the register tree, which now arrives at 744.8 ps
   [INFO FLW-0968] u_lane0: pin at 761.1 ps after 12 pad buffers, registers due at 761.1 ps

Three attempts failed on the way:

- Pinning the placed views' clock pins with set_clock_latency -min and -max
  at the fast and slow register arrivals gave 10,024 hold violations. The
  two values apply to early and late paths, not to corners, so every
  interface path was 209 ps off in one direction.
- scan_en still had an input delay against the ideal clock, so the hold
  check at each SE pin charged the whole tree to it (-505 ps). It now
  counts from the registers' mean arrival like the other ports.
- Hold repair on the shift hops (QN to SI) between leaves of different
  arrival stopped at the buffer limit (RSZ-0060, 5,323 buffers, -83 ps
  left). The flow now cuts the SI hold checks after the tree and leaves
  shift-mode hold to sign-off.

Tighter leaf clusters (16 sinks, 25 um) left the registers' spread about
as before. The top's registers still spread by about 150 ps, which is what
the 3,552 hold buffers of the functional mode pay for.

Global route after the tree
---------------------------

The first global route after the tree (run 5) did not converge. It
disabled the non-default rule of two root nets after 30 and 60 rounds
(GRT-0273), and without the rule on any root net it still ended with
congestion::

   [ERROR GRT-0116] Global routing finished with congestion.
   M6              455049         78875           17.33%             4 /  0 / 402
   Total          3677428        579389           15.76%             9 /  6 / 527

The channel report of the failed database shows the cause. The north cut
west of u_hash grew from 384 nets before the tree to 507, with 321 of them
top logic, and 4,580 of the top's 5,837 hold buffers stand in the north
channel between x = 50 and 250 um, most in chains that end at the
partitions' stream pins (s2_data, s3_data and the lanes' in_data). The
partition branch had been balanced at the slow corner only. At the fast
corner u_hash/clk arrived at 573 ps against the top registers' mean of
461.5 ps (the lanes at 487 to 492 ps), so every render bit into u_hash
needed about 110 ps of hold buffers. The placed views' 400 fF clock pins
make the branch scale with the corner unlike the register tree.

Run 6 balances the branch at the fast corner instead, where hold is
repaired. The register tree then takes 16 pad buffers (542.5 ps at the fast
corner, 882.4 ps at the slow one), and hold repair after the tree needed
162 buffers instead of 3,552. Its global route did not converge either
(757 overflows after 25 rounds) and was stopped. The overflow moved to the
south channel below u_hash and u_lane2 (x = 150 to 300 um) and to the
vertical channels beside them, and clock nets make up a fifth of the nets
in the overflowing gcells.

.. list-table::
   :header-rows: 1

   * - Run
     - Branch balanced at
     - Register tree pads
     - Hold buffers after the tree
     - Setup WNS / TNS after the tree (SS)
     - Hold WNS after the tree (FF)
     - Global route after the tree
   * - 5
     - slow corner
     - 10
     - 3,552
     - -37.3 ps / -93 ps
     - +6.7 ps
     - 527 overflows (402 on M6), GRT-0116
   * - 6
     - fast corner
     - 16
     - 162
     - -37.3 ps / -82 ps
     - -42.9 ps (u_composer.dsi_data)
     - 757 overflows after 25 rounds, stopped

What runs 5 and 6 did not reach
-------------------------------

Detailed routing, antenna repair, fill, the final database, the GDS merge,
the sign-off run and flat timing were not run, because no global route
after the tree converged. The partitions have no 6_final.gds yet, so the
merge would leave their cells empty, and flat timing stops on the six
missing netlists and SPEF files::

   flat_timing: missing input .../psr_top/results/asap7/psr_top/base/6_final.v
   flat_timing: FAIL, 6 inputs missing

The next step is the top's own tree. Its registers spread over about 150
ps (the composer's DSI registers and gated entries are the outliers), the
tight leaf clusters add clock nets to channels that are already at 80%,
and the placed views' 400 fF clock pins pull the branch away from the
register tree between corners. Routed partition views remove the last
cause, and their clock tree path then sets each partition's lead.

Channel width
-------------

The channel target is back at 11.9 um, because the requirements allow top
channels of at most 12 um. Runs 5 and 6 therefore do not stand as a
floorplan. They show that the north cut needs about 100 more tracks than a
12 um channel gives, so the demand has to come down. The candidates are the
lanes' stream and decision ports on the edge that faces u_hash with streams
1 and 2 forwarded through the hash partition (about 305 nets at the worst
cut, estimated from run 1), and a pin stage that keeps to the pins' rows
instead of filling the channel's height. The M7 straps that follow the
specification, the clock tree scheme and the flow-only exceptions of these
runs are kept.

Pin stage and answer queues (run 7)
-----------------------------------

The cut counts of run 4 put 146 to 179 nets of top logic in the north
channel, beside the streams. A third of the pin stage's input cells stood
more than 50 um from their render pins (median 22 um, 90th percentile
86 um, 135 of 436 inputs), because the placer drew them towards the
partitions, so both the pin nets and the stage's outputs crossed the cuts.
The flow now places each render input's muxes and registers under its pin
before global placement, holds them there through it and releases them for
legalization (``before_global_place.tcl``)::

   [INFO FLW-0941] Seeded 2160 pin stage cells under their render pins

In the south channel, most of the 404 nets at the worst cut were the
composer's own. Its answer queues held eight 96-bit beats a lane, 3,072
flops in all. Four beats a lane keep scanout at one beat per cycle in
every bench run, with no pause inside a line, while two beats lose 22 of
90 lines a frame. The queues now hold four, which takes 1,536 flops out of
the channels.

Run 7 went through the judging global route at the 11.86 um channels of
the committed outline without overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - North channel, worst cut
     - South channel, worst cut
     - Overflow
     - Top logic at the north cut west of u_hash
   * - 4
     - 383 nets, 699 of 762 tracks
     - 417 nets (at 13.5 um, run 5)
     - 315 on M6
     - 146
   * - 7
     - 372 nets, 654 of 762 tracks
     - 226 nets
     - 0
     - 94

One tree over the whole die (run 7)
-----------------------------------

The clock tree of run 7 met setup within 31 ps at the slow corner on
placement parasitics, but the repair after global route stopped at
-565 ps on 1,311 endpoints and was ended::

   2460* | 49 | 790 | 176 | 11 | 5 | +0.0% | -564.953 | -42271.9 | -157390.0 | 1311 | u_lane3/rst_n

A global route of the clock tree database with the same layer settings
showed the cause. The tree's upper nets had been estimated as straight
lines, many of them across the partitions, where the top has only
vertical M7. Routed round through the channels, they became several times
slower, and the core reset synchronizer at the end of one such branch
launched 530 ps later than on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Stage on the path to u_core_reset.stage2
     - Placement (ps)
     - Global route (ps)
   * - clock port net
     - 58.7
     - 153.9
   * - tree root to first level (clkbuf_regs_0_clk)
     - 99.2
     - 249.5
   * - long-wire buffer (wire4161)
     - 129.1
     - 304.8
   * - leaf buffer (clkbuf_leaf_90_clk_regs)
     - 133.3
     - 222.6
   * - arrival at the register
     - 954.8
     - 1484.1

Clock taps (runs 8 and 9)
-------------------------

The top's registers now hang on taps along the channels: five in the
north channel, five in the south channel and one in each vertical channel
that holds registers. Each tap is fed from the clk port by BUFx16f
repeaters at most 80 um apart that run along the channels, and the tree
builder grows a local tree below each tap only (``-clk_nets``). The hook
after the tree pads the taps to a common arrival at the fast corner, and
then balances the partition pins against them. The partitions' leads are
now read from their fast views, because the fast corner is where the
balance is made (137 ps for a lane, 131 ps for the hash partition, against
180 and 190 ps in the slow views).

The same global route check of run 8 gave -104 ps before repair instead of
-699 ps, and the repair after global route ended at -38.7 ps. Detailed
routing took 16 minutes at four threads and ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.

The tree builder does not balance a listed gated net against its tap, so
the composer's 16 gated branches arrived late against the other registers.
Run 9 gives the clock gates taps of their own, so that their registers are
balanced with the rest, and its setup after the tree rose from -20.8 to
-4.1 ps. Hold repair after the tree still placed 2,760 buffers, most on
the answer queues' inputs (-82 ps before repair). Those inputs come from
the lanes' read data registers beside their south pins, whose clock
arrives about 37 ps before the lane's mean (the lead that the top gives
the lane's pin), so the hold buffers belong to the interface and not to
the gated branches. Run 9 was stopped at global route, because the
partitions' final views had changed under it.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Setup after the tree (SS)
     - Hold buffers after the tree
     - Setup after global route and repair (SS)
     - Detailed route
   * - 7
     - one tree
     - -30.9 ps
     - 1,284
     - stopped at -565 ps
     - not run
   * - 8
     - taps
     - -20.8 ps
     - 2,739
     - -38.7 ps, TNS -563 ps
     - 0 violations
   * - 9
     - taps, gated taps
     - -4.1 ps
     - 2,760
     - stopped
     - not run

Final views and the reset synchronizer (runs 10 to 13)
-------------------------------------------------------

Run 10 took the top through again on the partitions' final views. Its
first global route overflowed by 100 gcell edges, 90 of them on M6 beside
the pin stage west of the hash partition. The global route now keeps 20% of
M2 and M4 and 15% of M6 in reserve instead of 25% (``fastroute.tcl``),
since run 8 had routed without a violation at a similar load. The repair
after global route then added 713 hold buffers at a 10 ps margin and
overflowed again (GRT-0232), so the global route repairs hold to 0 ps. That
run routed, but its setup missed by up to 58 ps on the core reset's paths:

   Startpoint: u_core_reset.stage2$_DFF_PN0_
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
                                -58.4   slack (VIOLATED)

The synchronizer stood beside the reset pin on the west edge and reset
every partition and the pin stage across the whole die. Its input is the
raw reset, which has no timed path, so its two stages are now held in the
vertical channel east of the hash partition through global placement.
Held alone (run 11), its test bypass gate was drawn back towards the reset
pin, the synchronized reset crossed the die twice and the paths got worse
(-184 ps), so the bypass and the gate after it are held beside it as well.

The first whole sign-off run of the top, on run 10, found four more
things, which run 13 fixes in the flow:

- One leaf of the stock ring clock tree spanned lane 1, with 299 ps of
  clock slew at the ring node's registers. The ring clock now gets taps
  like clk.
- test_mode was under case analysis in the flow, so its net to the clock
  gates' SE pins was never buffered (1.28 ns of slew). The flow now leaves
  it free and untimed for setup.
- The top chains' scan_in ports met their first flop without a buffer,
  because the chains are stitched after buffer_ports. Each gets a BUFx2.
- The flow had cut the hold checks of the shift hops, which sign-off
  found 116 ps short. With the taps, hold repair after the tree now covers
  them (3,131 buffers in all).

Routed ECO (run 13)
-------------------

After detailed routing with no violation, extraction put the slow
corner's hold at -31.4 ps on 755 endpoints, the answer queues' inputs from
the lanes' read data, and left 64 pins over the slew limit on pin stage
outputs that reach a far lane. A scripted ECO stage (``make
eco-psr_top``) extracts the routed layout in one session and, in a second,
repairs slew, hold (5 ps margin) and setup on those parasitics, legalizes
only the new and resized cells, destroys the wires of their nets and
reroutes them::

   [INFO RSZ-0032] Inserted 375 hold buffers.
   [INFO FLW-0980] ECO changed 431 cells
   [INFO FLW-0981] Rerouting 840 nets
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Run 13
     - Setup WNS (SS)
     - Hold WNS (SS)
     - Hold WNS (FF)
   * - global route, after repair
     - -4.6 ps
     - +0.6 ps
     - +0.2 ps
   * - routed and extracted
     - -0.4 ps
     - -31.4 ps (755 endpoints)
     - -7.9 ps
   * - after the ECO, extracted
     - +8.9 ps
     - +5.2 ps
     - +5.0 ps

The sign-off run on that ECO still found 11 pin stage outputs and two
status port buffers over the slew limit at SS (at most 0.344 ns against
0.32 ns). The resizer leaves port nets alone, and the two buffers stood
140 um from their pins. The ECO now repairs slew with a 25% margin and
swaps an output buffer more than 40 um from its pin to BUFx6f, which
cleared every pin (setup +7.7 ps, hold +5.9 ps at SS after the final
extraction).

Sign-off of the top
-------------------

``signoff run signoff/psr_top.toml -j 10 --record`` on run 13 after its
ECO, with both partitions' runs at SIGNOFF PASS on the same GDS::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 7.1796 % (at most 2), 50.3 mV at clkbuf_0_clk_tap_north_0_clk (45.9, 196.83)
           fail drop/VSS: 4.8477 % (at most 2), 33.9 mV at clk_tap_south_3_pad_03777 (276.021, 6.48)
   OPEN  lvs          6 of 7 items passed
           fail wells: 1602 n-wells reach no tap (fill every row)
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   SIGNOFF OPEN psr_top (not signed off): 29 passed; open: ir, lvs

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +7.7 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +4.8 ps
   * - Clock latency and skew at SS
     - 688 ps, 76 ps
   * - Placed cells, logic cells
     - 16,940, 10,219 (95,501 logic cells over all levels)
   * - Wire length
     - 244,958 um

Both open items stand in signoff/pending. The static drop sits at clock
buffers in the channels, which reach the M7 straps only along their M1 and
M2 rails, and in the partitions' M7 straps. The wells item credits no tap
inside a hardened partition: the five partitions hold 1,610 n-wells (322
each, counted in their own GDS), 1,602 are listed, and each partition's own
run passes wells on the same GDS. ``make check-partition-wells`` holds each
partition copy in the top's GDS to its own wells and its own passing run.

Flat timing of the chip, from every level's final netlist and SPEF, misses
where the top's own run passes:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - -34.8 ps (status output ports)
     - -68.8 ps (hash status registers into u_status)
   * - func, FF
     - +215.3 ps
     - -36.7 ps
   * - shift, SS
     - +3,858.8 ps
     - -52.5 ps (top chains' scan_in ports)
   * - shift, FF
     - +4,194.7 ps
     - -36.7 ps

The port budgets of the flat run count from the mean over all registers,
the partitions' included, so its port paths are judged against an earlier
edge than in the top's own run. The interface hold misses are not of that
kind: the partitions' views give those arcs later than flat timing does,
and they are open.

Power grid and the views' derate (runs 14 to 17)
------------------------------------------------

The voltage map of run 13 showed two causes of its drop. The M7 straps ran
up to 28 um past the last M8 strap of their net, VDD over the north channel
and VSS over the south one, and each lane drew its 32 mA through two
0.544 um M7 straps a net, fed every 40 um from 1.6 um M8 straps. The lanes'
own pins sat at 4.8% there. Candidate grids were laid on the routed run 13
in place of its own and their static drop analysed with the same powers and
feed points:

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD
     - VSS
   * - run 13: two 0.544 um M7 pairs a partition, 1.6 um M8 and M9
     - 7.18%
     - 4.85%
   * - 1.088 um M7 at the slice centres and their midpoints, an M8 strap
       over each horizontal channel
     - 2.15%
     - 2.46%
   * - 1.088 um M7 at every quarter slice, 2 um M8 and M9
     - 1.23%
     - 1.44%
   * - the same, with the rail stacks under M7 cut to six columns
     - 1.60%
     - 1.73%

The quarter slices include the slice centres, so the partitions' own
sign-off feed points stay where they were. The partitions' timing view
arcs were measured against their own early paths at the same time
(``make view-arcs``): a single-register output is reached at 0.864 to 0.97
of its arc, so the top's SDC now derates the views' arcs early by 0.86.

Run 14 took the full-width grid with a derate of 0.90. Global route had no
overflow, but detailed routing needed all 64 passes (11,221 violations
after the first, 173 after twelve, one left, 56 minutes), and the routed
ECO stopped on DRT-1231 at channel pins under the straps' rail stacks
(u_composer.g_lane[3].u_port.g_entry[0].stored[41]/SE first). Destroying
the wires of the nets near such a pin did not help, and moving the cell
clear of the strap got the route past it only to stop on the next one,
with about 6,800 violations left. Run 15, with the derate of 0.86, was
stopped at global route for the same grid.

Run 16 cuts the rail stacks to six columns of cuts (0.47 um), the width
that run 13's 0.544 um straps had, and takes the derate of 0.86. The ECO
now moves a cell whose pin loses its access clear of the strap above it
(run 14's layout got past two such pins that way before it was stopped,
and runs 16 and 17 met none), and reroutes the nets that kept a marker
after detailed routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 13
     - Run 14
     - Run 16
   * - hold buffers after the tree
     - 3,131
     - 3,346
     - 3,200
   * - global route, overflow
     - 0
     - 0
     - 0
   * - detailed route, violations after the first pass and at the end
     - none at the end
     - 11,221 to 1
     - 6,972 to 0 (17 passes, 20 minutes)
   * - routed ECO
     - 375 hold buffers, clean
     - stopped (DRT-1231)
     - 62 hold buffers, 774 nets rerouted, clean

Sign-off of run 16 after its first ECO read 1.26% on VDD and 1.75% on VSS.
It also found four small misses that run 13 did not have::

   fail slew/func/SS: 1 pins over; worst _10975_/A 0.3202 ns (at most 0.32)
   fail setup/func/SS: -0.000442 ns, u_composer.emit_first to u_composer.dsi_data[86]; 1 of 6989 endpoints
   fail hold/func/FF: -0.008246 ns, render3_data[95] to g_stream[3].u_pin.hash_data[95]; 95 of 6979 endpoints
   fail port_skew/func/SS/clk: 0.053233 ns (at most 0.04715), dsi_data[34]$_DFF_P_/CLK at 0.6042, mean 0.6575

The render ports' budgets count from the register closest to the mean
clock arrival. Sign-off chose a composer register at 354.8 ps (FF), while
the ECO had kept the register of the stage SDC, chosen after the tree. The
ECO now reads the constraints again on its extracted layout, as sign-off
does, and swaps a BUFx2 wire buffer whose farthest load is more than 40 um
away for BUFx6f, as it already did for the output ports.

The same run's DRC found 82 markers of M7.W.2: the kit allows M7 no wider
than 0.64 um, and the 1.088 um straps broke it. Run 17 therefore keeps the
quarter slices with 0.544 um straps (1.42% and 1.64% when laid on run 13),
the six-column rail stacks, the 2 um mesh, the channel straps and the
derate of 0.86. Its detailed route went from 6,786 violations to none in
12 passes, and its ECO added 196 hold buffers, changed 535 cells and
rerouted 1,076 nets without a violation. Sign-off of run 17::

   PASS  ir           2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.024961 ns, u_composer.g_lane[0].u_port.read_pointer[1] to u_composer.dsi_data[53]; 4 of 6989 endpoints
           fail hold/func/FF: -0.010946 ns, u_composer.dsi_data[48] to u_composer.g_lane[3].u_port.g_entry[1].stored[8]/SI; 1 of 6979 endpoints
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.058496 ns (at most 0.04715), dsi_data[23]$_DFF_P_/CLK at 0.6185, mean 0.677; 77 of 1027 port registers over

The drop is 1.63% on VDD and 1.64% on VSS. The render ports' hold and the
slew now pass. The setup miss is the composer's read pointer of lane 0,
whose gated tap reaches it at 753 ps, into the dsi_data registers, whose
tap reaches them at 577 ps (SS). The routed ECO's resizing stopped at
-12 ps on it. The same early dsi_data registers set the port skew, so a
later clock on their leaves, set after the tree, is the fix for both. The
hold miss is one shift hop in the composer, left after the ECO's reroute.
All three stand in signoff/pending with their figures, and the run ends
``SIGNOFF OPEN psr_top (not signed off): 28 passed; open: lvs, slack,
clocks``, with DRC, IR, electrical, routing and every other check passed.

Flat timing now reads one stitched SPEF, in which every net across a
partition pin carries both its top and its partition wire, and leaves the
top's ports to the top's own sign-off. On the run 13 layout the stitch
alone took func hold from -68.8 to -45.7 ps at SS and from -36.7 to
-8.5 ps at FF. On run 17 (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - -25.0 ps (the composer miss above)
     - +7.6 ps
   * - func, FF
     - +265.1 ps
     - -10.9 ps (the shift hop above)
   * - shift, SS
     - +8,927.9 ps
     - +13.3 ps
   * - shift, FF
     - +9,399.8 ps
     - +2.6 ps

Every path across a partition boundary meets flat timing in run 17. The
two misses lie inside the top and are the same as in its own sign-off.

The clock at both corners and the ECO in two rounds (runs 18 to 20)
------------------------------------------------------------------

Run 17's three timing misses came from the clock. The taps had been
balanced at the fast corner alone. A pad buffer is a small cell with almost
no wire, and its delay doubles from FF to SS (18.0 ps to 34.7 ps, measured
by the tree hook), while a trunk repeater drives 80 um of wire and grows by
about half (the vertical_4 trunk: 34 to 50 ps a stage). The taps that took
ten or twelve pads at FF then came up to 110 ps after the unpadded
vertical_4 tap at SS. That tap clocks the dsi_data registers, hence the
setup miss into them, the port skew and the 93.4 ps of register skew.

Run 18 balances every tap at both corners: the targets are the latest
tap's arrivals at FF and at SS, and a tap takes pads while one more lowers
the larger of its two errors. The partition pins are balanced against the
top's registers the same way, each against its view's insertion delay at
both corners. The tree needed 2,161 hold buffers instead of 3,436. Sign-off
of run 18: setup +4.8 ps at SS, port skew 34.8 ps, register skew 64.9 ps,
and one miss left, the shift hop into u_composer.g_lane[3] at -2.9 ps (FF).

That hop was a fault of the routed ECO. Its slew repair put a wire buffer
behind u_composer.dsi_data[48]. The register's output net kept its
extracted load of 15 fF in the timing engine, though it now drove only the
buffer, so the hold repair in the same session saw the hop at +20.8 ps; the
extracted layout after the ECO read -2.9 ps. The ECO now runs in two rounds,
each on a fresh extraction of the routed layout: slew and far drivers
first, then hold and setup. A trial of the two rounds on run 18's routed
layout then left u_lane0/in_valid at -6.8 ps (FF): repair_timing -hold
ended at +5.0 ps by its own count and added no buffer there. The timing
round therefore ends with a scripted mend: every endpoint still short of
5 ps of hold at either corner gets buffers right ahead of its pin, one at a
time, while its setup slack at SS keeps 40 ps.

Run 19 also feeds each partition pin from the branch repeater nearest to
it. The west lanes had been fed from a leg that came back from below
u_hash, three repeaters behind the trunk that passes under them, and their
pins were the latest at FF (+30.5 and +30.9 ps after due, with no pad to
take away). Sign-off of run 19 met setup (+15.4 ps at SS) and hold (+3.3 ps
at FF) in both modes at every corner, port skew 31.3 ps, register skew
57.6 ps; the timing round's mend found no endpoint short. Its partition
pins came within 12 ps of due at both corners in the west, but lane 2 was
33.8 ps late at FF, where one pad more or less moves a pin by 18 ps at FF
and 35 ps at SS.

.. list-table:: Top clock, runs 17 to 19 (``make check-targets-psr_top``)
   :header-rows: 1

   * - Run
     - Register skew, worst corner
     - Partition pins, worst distance from due
     - Hold buffers (tree, global route, ECO)
     - Sign-off setup / hold
   * - 17
     - 93.4 ps (SS)
     - 74.8 ps early (SS)
     - 3,436, 107, 196
     - -25.0 / -10.9 ps
   * - 18
     - 64.9 ps (FF)
     - 31.5 ps (u_hash early, SS)
     - 2,161, 103, 369
     - +4.8 / -2.9 ps
   * - 19
     - 57.6 ps (FF)
     - 33.8 ps (u_lane2 late, FF)
     - 2,002, 21, 255
     - +15.4 / +3.3 ps

Run 20 tried to bring the pins within the 25 ps of the clock target
(``scripts/clock_report.py``). Its view sessions recorded each partition's
mean register arrival from the first buffer under the partition's own
functional constraints, which the clock report checks (lane 197.8 ps at SS
and 136.5 ps at FF, where the views' clock tree path gives a midpoint of
179.2 and 132.9 ps), and each pin was fed from whichever of its three
nearest branch repeaters left the least error after padding. The tree hook
then put every pin within 26 ps of due, but after routing the pins came 8
to 17 ps earlier at both corners than its placement estimate, and they
stood up to 35.3 ps early at SS (u_lane2). The ECO's timing round needed
466 hold buffers, and the flow's final setup kept 5.1 ps. The flow returned
to run 19's branch (commit 16a091c), which met every timing item of sign-off.
The partition pin target stays missed after these three attempts, with run
19's 33.8 ps as its figure. Its cause is the mix of delays: the top's
register tree is about half pad buffers, whose delay doubles from FF to
SS, while a partition's pin sits behind trunk repeaters with wire, and the
partition's own tree grows by only 1.45 times, so no count of whole pads
puts a far pin within 25 ps at both corners; the placement estimate of the
branch's wires adds 8 to 17 ps of its own.

Sign-off of run 19 (flow at 5d0c27f, ``signoff run signoff/psr_top.toml
--record``), excerpt::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   OPEN  lvs          6 of 7 items passed
           fail wells: 1602 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN psr_top (not signed off): 30 passed; open: lvs; not applicable: frozen, antenna, record

Setup is +15.4 ps at SS and hold +3.3 ps at FF (+5.5 ps at SS), the same
in both modes; port skew 31.3 ps against 47.15 ps; 15,641 placed cells;
1.64% IR drop; 113.2 mW. Flat timing of run 19 (``make flat-timing``, one
stitched SPEF):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +15.4 ps
     - +11.3 ps
   * - func, FF
     - +268.6 ps
     - +5.1 ps
   * - shift, SS
     - +8,958.7 ps
     - +14.7 ps
   * - shift, FF
     - +9,386.1 ps
     - +5.1 ps

make signoff
------------

``make signoff`` ran to its end from an empty build, on a clean clone in a
folder of its own at four threads a flow. It started at commit bd3cbc8 and
built both partitions to GDS (79 minutes for the lane, 28 for the hash
partition) and signed them off, SIGNOFF PASS each. It was stopped twice as
the top's flow changed and started again on the newer commit, each time in
the same build, so make reused what it found up to date: at 5d0c27f the
partitions, and at 16a091c the partitions and the top's synthesis and
placement from the 5d0c27f pass. The last start, at 16a091c (records of
8de28b6 pulled before the top's sign-off), ran from the partitions' views
to the end in 91 minutes, 41 of them for the top from its tree to GDS.
The top's routed DEF is identical to run 19's, and so are its sign-off
figures. The summary::

   pass  psr_lane to GDS
         psr_lane: PASS
   pass  psr_lane sign-off
         psr_hash: PASS
   pass  psr_hash sign-off
   pass  psr_top to GDS
         psr_top: OPEN
   FAIL  psr_top sign-off
   pass  flat timing
   pass  psr_lane targets
   pass  psr_lane scan flush
   pass  psr_hash targets
   pass  psr_hash scan flush
   FAIL  psr_top targets
   pass  psr_top scan flush
   pass  four-state simulation
   pass  partition wells at the top
   FAIL  targets check fails on bad inputs
   pass  scan flush fails on a broken chain
   pass  four-state check fails on a fault
   pass  flat timing fails on a slow chain
   pass  partition wells check fails on a wrong GDS
   pass  ECO sites
   pass  ECO sites check fails on a missing spare
   make signoff: 3 steps failed

The three failures are the misses listed above: the top's LVS wells item
(``SIGNOFF OPEN psr_top: 30 passed; open: lvs``, a ``tool:`` row), the
top's partition pins at 33.8 ps from due against 25 ps, and the same
figure in the good-input case of the targets check's test (19 of 20).

An earlier run from an empty build, on a clean clone of commit 4ac4afb,
built and signed off both partitions, but the top overflowed at global
route (GRT-0232) after 4,558 hold buffers at the tree and 881 at global
route. ``make views-LEVEL`` had chosen its source database when make
started, and in an empty build that was the placed one, whose views lack
the partitions' clock trees (every arc about 150 ps early). ``make
signoff`` has written the views in a make run of their own, once the
partition is final, since commit 454062b.

LVS wells
---------

Sign-off's top run of run 19 failed one LVS item::

   wells  1602 n-wells reach no tap (fill every row): 209.25,101.274 um,
          209.25,110.994 um, 209.25,92.094 um, 209.25,130.974 um,
          209.25,86.154 um and 1597 more

The merge keeps the partitions' standard cells as instances under the kit's
names. In the top's merged GDS, psr_lane has 173 child cells, 161 of which
draw n-well, and psr_hash 149 and 137, all named as in the kit (for example
AND2x2_ASAP7_75t_L, BUFx12_ASAP7_75t_R), with no renamed, prefixed or
flattened cell, and each partition's own taps are there as instances
(1,620 TAPCELL_ASAP7_75t_L in psr_lane, 1,611 in psr_hash). The listed
wells lie inside u_hash (x 175.824 to 223.776 um), and each is 11.6 um from
an LVT tap in its own row, at x = 220.806 um, as in the partition's own
layout, whose run passes wells.

The top's database placed the platform's RVT tap (8,634
TAPCELL_ASAP7_75t_R), the first Vt of the top's ASAP7_USE_VT, while both
partitions place the LVT one. With run 19's taps swapped to
TAPCELL_ASAP7_75t_L in a copy of its database and GDS, ``signoff run
--only lvs`` passed 7 of 7 items, wells included. The two tap masters differ
only in their Vt layer, so the top's flow now sets TAP_CELL_NAME to the LVT
tap. The placement of the next top run was identical to run 19's apart
from the taps' master. The pending row, which had called the item a fault
of the command, and the project's own stand-in check of the partitions'
wells are removed.

Release 1.1: the top on the recovered partitions
------------------------------------------------

Runs top-s16-a to top-s16-d built the top on the partitions of run s15 at
four threads, from one synthesis and floorplan (``make final-psr_top``, each
in a build folder of its own). Runs top-s15-2 and top-s15-3 had missed
setup at SS on the paths from u_lane3/in_ready into its pin stage's load
enable (-15.8 and -31.0 ps) and clock slew at TT on four composer
registers (117 ps against 60), with and without delay cells. The causes:

**Clock slew.** In the vertical channel east of u_lane1 the tree builder
hung registers from both ends of the channel on one leaf net: its driver
stood at y = 131 um, the four u_composer.credits registers at y = 25 um and
the ring-ready synchronizer at y = 167 um, 144 um from end to end. The
tree stage now splits every leaf net that clocks registers and whose loads
span more than 50 um, at the widest gap between its loads, and gives each
part an equal chain of buffers from the driver to its centre, 60 um apart
at most (flow/psr_top/after_clock_tree.tcl, before the taps are balanced).
It split six leaves on the clocked database of top-s15-3, seven in
top-s16-a and five in top-s16-d, and sign-off's clocks item passed in
top-s16-a and top-s16-c.

**Setup after routing.** From global route to the routed layout before the
ECO, setup fell from +0.9 to -12.5 ps in run rel-1.0, from 0.0 to -21.9 ps
in top-s15-2 and from +0.7 to -47.6 ps in top-s15-3. The repair after the
tree now keeps 30 ps of setup margin (hold repair runs without it), and
the routed ECO's timing round 10 ps. With that margin alone, global route
of top-s16-a ran the reset's repeaters along the south channel on M2, 92 um
from one to the next (205 ps at SS), and its repair began at -184.4 ps over
618 endpoints and ended at -43.7 ps. Global route with resistance-aware
layer assignment (ENABLE_RESISTANCE_AWARE=1 on the route stage) of the
same clocked database began at -10.0 ps over 6 endpoints and ended at
+1.8 ps. Before the ECO, the routed layout read -6.5 ps in top-s16-a,
-16.6 ps in top-s16-c and +9.0 ps in top-s16-d.

**The ECO revision's timing round** stopped in top-s16-c with RSZ-0074:
repair_timing, rebuffering a net that the functional ECO had rerouted,
found its global route to 1 of its 22 pins. The round now repairs setup
again without new buffers when the first repair stops.

Sign-off of the top (``signoff run signoff/psr_top.toml --record``), with
the partitions' sign-off of run s15:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS / hold
     - Clock slew
     - Chip / own power (mW)
     - Placed cells
     - Verdict
   * - top-s15-3
     - -31.0 / -4.8 ps
     - 117 ps, failed
     - 55.67 / 8.70
     - 17,463
     - FAIL: slack, clocks, goals
   * - top-s16-a
     - +14.6 / +5.2 ps
     - passed
     - 55.50 / 8.53
     - 15,626
     - FAIL: levels; goals open
   * - top-s16-c
     - +12.7 / +1.9 ps
     - passed
     - 54.65 / 7.68
     - 14,146
     - FAIL: levels; goals open
   * - top-s16-d
     - passed
     - port skew 56.9 ps, failed
     - passed
     - 13,895
     - FAIL: electrical, clocks, levels

The levels item failed in each of these runs because the partitions' own
sign-off runs of run s15 predated a change to the top's pin stage RTL,
since undone. Both partitions and both partition ECOs were signed off again
on the same layouts (SIGNOFF PASS, the same figures in runs/signoff.csv).
The goals item of top-s16-a and top-s16-c failed only under rows of the
pending list: the cell target in both, and the top's own power in
top-s16-a. Run top-s16-d (see the hold-buffer record) met the cell target
but failed two of sign-off's items that its port buffer change touched:
port_buffers (scan_out[0] to [3] and [7] meet a partition pin with no
buffer between) and port skew at SS (56.9 ps against 47.15 ps, 23 of 1,026
port registers, u_status.status_done the latest), as well as one output
slew (place3180/Y, 0.329 ns).

Commit 0638c22 holds the flow of top-s16-c. It differs from the files that
built top-s16-c in comments and in two steps of the routed ECO's timing
round, the repair again on placement estimates after RSZ-0074 and the split
of slow wires. Neither had work on top-s16-c: its repair finished, and on
its timing round's input (5_5_eco_design.odb with 5_6_eco.spef) the split
step finds no load over the limit. The ECO revision of that top was built
with both steps (run top-s16-c-eco, below).

Flat timing of the 1.1 top
--------------------------

``make flat-timing`` on top-s16-c (both partitions' and the top's netlists
with one stitched SPEF) passed hold in both modes and shift setup, and
missed func setup at SS::

   flat_timing: func slow setup WNS -108.8 ps TNS -342.3 ps, hold WNS 6.5 ps TNS 0.0 ps, FAIL
   flat_timing: func fast setup WNS 301.9 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps, pass
   flat_timing: shift slow setup WNS 8945.7 ps TNS 0.0 ps, hold WNS 21.9 ps TNS 0.0 ps, pass
   flat_timing: shift fast setup WNS 9406.0 ps TNS 0.0 ps, hold WNS 12.9 ps TNS 0.0 ps, pass

The ten failing paths run from the stream 3 pin stage into u_lane3's beat
buffer. The worst::

   g_stream[3].u_pin.hash_data[13]/QN    120.5   787.1
   _10989_/Y (INVx3)                      44.6   831.7
   place3162/Y (BUFx5, 69.7 fF)           90.7   922.4
   u_lane3/hold3691/Y (HB4xp67)          532.9  1455.3
   u_lane3/input21/Y (BUFx2)              41.9  1497.1
   ...                                            -108.8 ps slack

place3162 drives one net to u_lane3's in_data[13] and u_hash's s3_data[13],
and the lane's hold repair put a delay cell between that pin and the
lane's input buffer. The wire and the delay cell take 533 ps with the slew
that reaches the pin. The lane's view carries scalar constraints, taken
with its own sign-off's driver, a BUFx4 beside the pin, so the top's
timing on the views saw nothing of it. The timing round's slow-wire split
leaves partition pins alone for the same reason: their views set no limit.

Run top-s16-e tried the fix at the views: each partition input but the
clock got a max_transition of 100 ps in all three views (written by the
view step after write_timing_model), so that the top's repair keeps the
slew at the pins and sign-off judges it. The top's repair then buffered
those nets during placement (2,077 buffers in 579 nets, then 658 in 392 and
117 in 38), and the tree stage ended at 14,981 cells against 13,967 in
top-s16-c, with 890 hold cells. Global route met setup (+1.8 ps) and hold
(+1.9 ps). The fix is not in the flow: it costs about 1,000 cells, and its
routed top was not signed off. Its flow closed at +6.1 ps
of setup and +4.3 ps of hold with 15,261 cells, and ``make flat-timing``'s
script on its build read::

   flat_timing: func slow setup WNS -20.3 ps TNS -29.2 ps, hold WNS 15.1 ps TNS 0.0 ps, FAIL
   flat_timing: func fast setup WNS 325.1 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps, pass

The worst path now runs through four BUFx2 that the repair strung to keep
the slew, and the lane's delay cell still took 115 ps behind them. A bound
on the slew alone does not make the views' scalar constraints hold: the
delay cells sit between the lanes' input pins and their input buffers, so
the lanes' own paths depend on the slew that the top delivers, and the
views do not. The choice between moving those cells behind the input
buffers in the partitions and writing the views at the slew that the top
is held to stays open.

Views with input slew tables and the partitions' derates
---------------------------------------------------------

The views of run top-s16-c gave each partition input scalar setup and hold
constraints, taken at the slew of the partition's own sign-off driver. The
views now hold them as tables over the pin's transition, written at eight
input slews from 5 to 320 ps, with 320 ps, the standard cells' own
default_max_transition, as each data input's max_transition, so that the
top's repair keeps the slew at every partition pin within the range of the
table and sign-off judges it (the record of the partitions' views, Input
slew tables).

Run top-s17-f (flow of commit aa129cc, the partitions of run s15 with
views of commit c874f7f) built the top on those views at four threads. Its
timing round and the threshold-voltage swap of the routed timing stage
(flow/psr_top/eco_swap.tcl, which found no path under its 8 ps margin)
closed at +10.6 ps of setup at SS and +5.9 ps of hold at FF, and sign-off
(``signoff run signoff/psr_top.toml --record``) failed three items: the
port skew at SS (47.83 ps against 47.15 ps), levels (the partitions' sign-off
folders were not linked into that build) and the cell goal, listed
(14,507 placed cells). The power item passed, with 7.67 mW of the top's
own cells. ``make flat-timing``'s script on that build missed setup at SS
by 10.6 ps (TNS -33.4 ps) on g_stream[3].u_pin.hash_data[4] into u_lane3's
beat buffer, where the top's timing on the views read +10.6 ps; hold and
shift passed.

**The derates.** The difference of about 21 ps between the view and flat
timing on that path is the partition's on-chip variation:
write_timing_model leaves the constraints' timing derates out of the
model. A lane model written with the 5% derates and one written without
any were equal, while the derated path from in_data[4] to its beat buffer
register had 30 ps less slack than the plain one. The view step now adds,
to each input's setup and hold constraint, the difference between the
input's worst constraint with the partition's derates and without them,
found from its paths at three of the slews and interpolated for the
others (the record of the partitions' views, The partitions' derates).

**Port skew.** The port skew of top-s17-f came from the leaf split after
the tree: the north leaf clknet_leaf_13_clk_tap_north_0 spans 69 um, but
its widest gap between loads is 16 um, and its split put ten port
registers 47.8 ps late at SS. The tree stage now splits a long leaf only
where its widest gap is 40 um or more (commit 65a68a3), and otherwise keeps
it (FLW-0957).

**Its ECO revision** (run top-s17-f-eco, the ECO views without the derate
correction) met setup at SS (+12.1 ps) and failed three items: frozen,
because the list of cells that the legalizer moves beside resized cells
named those of run top-s16-c-eco, while five other cells moved by 0.27 um
in this run (the list is renewed from each base run that the release
takes); electrical, on two pins, a split buffer that the legalizer put
next to its load over a partition (eco_slew_06194/A, 0.546 ns) and a
rerouted 74 um wire (wire6184/A, 0.344 ns); and the port skew of its base.
The routed ECO's slew split now takes its point in a channel, 2 um clear
of the partitions, and the incremental global routes of the ECO assign
layers by resistance (commit d02a780).

**Run s18** (one ``make signoff`` on a clean clone of commit 65a68a3, the
make signoff record) kept the north leaf of top-s17-f whole (FLW-0957, 16
loads over 71.1 um, widest gap 27.2 um) and split three others. Global
route met setup at +0.2 ps, the routed timing round closed at +13.6 ps of
setup at SS and +6.7 ps of hold at FF, and the swap found no path under
its margin. Flat timing passed in both modes (func setup +14.7 ps at SS,
hold +6.7 ps at FF), so the views' derate correction closes the gap of
top-s17-f. Sign-off failed the port skew again, 51.3 ps at SS against
47.15 ps, on two registers of the split leaf
clknet_leaf_20_clk_tap_north_2_clk (7 loads over 60.4 um, split at a gap
of 40.9 um): g_stream[0].u_pin.hash_valid sees its clock at 721.0 ps in a
hold path at SS, through clkbuf_leaf_20_clk_tap_north_2_clk and then the
split's BUFx6f (35.9 ps). The split adds one stage to each part of a leaf,
and a part that holds port registers comes that much after the mean. The
fix that follows is to give each part a copy of the leaf's own driver,
fed from the driver's input, in place of a stage below it, so that the
split keeps the number of stages; it is not written yet. The top has
14,511 placed cells (the cell target stays listed).
