ECO a on the routed lane
========================

ECO a is built on the routed and signed-off base lane by ``make
eco-revision-psr_lane``, at four threads. The stage synthesizes the patched
lane RTL (eco/a, applied by ``make eco-sources``) with the lane's own
settings as the reference of the equivalence check, and runs three OpenROAD
sessions on a copy of the base's 6_final.odb: the functional change with its
own reroute (flow/psr_lane/eco_arbiter.tcl), an extraction, and a repair of
hold and setup on the extracted layout (flow/psr_lane/eco_repair.tcl). The
result then goes through the base's finishing to GDS, and ``make
eco-views-psr_lane`` writes its LEF and one Liberty file per corner into
build/eco/psr_lane/views. ``make eco-scan-flush-psr_lane`` shifts every chain
of the ECO netlist.

Functional change
-----------------

The script finds each arbiter's scanout_first net by simulating the two
lost-grant registers over their truth tables, as the ECO sites page does.
Every bank's net carries lost != 2, so the new register's QN drives the six
grant pins of those nets directly, and no spare inverter is needed::

   [INFO FLW-0961] 6 grant logic pins read lost != 2 and 0 read lost == 2
   [INFO FLW-0962] credits_low$_SDFF_PP0_ placed at 36.504, 28.080 in place of u_banks.g_bank\[3\].u_arbiter.lost\[0\]$_SDFFE_PP0P_, clock clknet_leaf_9_clk_regs
   [INFO FLW-0963] chain 1 scan_in[1] scan_out[1]: 2 lost-grant registers ahead of u_decoder.half_pending\[1\]$_SDFF_PP0_ joined directly
   [INFO FLW-0963] chain 2 scan_in[2] scan_out[2]: 6 lost-grant registers ahead of u_commit.word_done\[0\]$_SDFFE_PP0P_ joined through credits_low$_SDFF_PP0_
   [INFO FLW-0965] spare_0_nand2x1 and spare_0_invx1 load credits_low$_SDFF_PP0_ from spare_in[0] and net2986
   [INFO FLW-0966] Removed 40 cells and 44 nets, added credits_low$_SDFF_PP0_

credits_low is an SDFHx1 (LVT) in the place, orientation, clock leaf and
scan enable of the lost-grant register nearest its loads, so its clock,
scan enable and scan input wires are the ones that reached that register.
In chain 2 it takes the place of the run of six lost-grant registers, with
the hold buffer hold3539 that followed the run still ahead of
u_commit.word_done[0]. Chain 1 loses its two. Its D is spare_in[0] and not
reset, from the spare NAND2 and inverter of group 0 on the reset register's
buffered inverse (net2986). The lane has no tie cell on spare_in[0], because
the top ties the spare inputs, so none is removed here.

The 40 removed cells are the eight lost-grant registers, the four half
adders that decode lost == 2, the four inverters of lost[1] and the 24 gates
of their next-state logic. No hold buffer was removed.

.. list-table:: Chains of the ECO netlist
   :header-rows: 1

   * - Chain
     - Base
     - ECO
   * - 0
     - 1,152
     - 1,152
   * - 1
     - 1,152
     - 1,150
   * - 2
     - 1,152
     - 1,147
   * - 3
     - 1,152
     - 1,152

Equivalence and frozen
----------------------

Sign-off's equivalence with the patched RTL's synthesis passed on the
database of the change, before any rerouting::

   PASS  equiv        6 of 6 items passed, 20 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The frozen check on the same database found what the change must touch,
and nothing else. Its exceptions (signoff/psr_lane_eco.toml) list exactly
these 41 cells, each group with its reason::

   fail clock_tree: 9 changes: credits_low$_SDFF_PP0_ (added), u_banks.g_bank[0].u_arbiter.lost[0]$_SDFFE_PP0P_ (removed), ...
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   fail placement: 40 changes: _17863_ (removed), _17864_ (removed), _17865_ (removed), _17866_ (removed), _28497_ (removed) and 35 more
   figures: cells_added=1 cells_removed=40 cells_resized=0 cells_moved=0 nets_rerouted=44

Reroute
-------

The change itself moves no cell, so only nets need routing. A net keeps
its wires when it lost pins of removed cells only, or when credits_low took
over its pin in the same place. Seven nets gained a pin elsewhere and are
rerouted: credits_low_n, credits_low_next, credits_low_next_n, net2986,
net3104, spare_0_low and spare_in[0].

The detailed router takes up every net of the lane again in its first
three passes, as in the base's own route, and it stopped on pins of nets
that the change never touched::

   [ERROR DRT-1231] Pin u_store.g_row\[7\].row\[43\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_store.g_row\[6\].row\[32\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_store.g_row\[12\].row\[14\]$_DFF_P_/D does not have access point

The D, SE and SI pins of SDFHx1 have M2 shapes, and at each of these pins
the base route ended an M2 wire inside the pin shape between two M3
tracks. net3026, for example, enters the SE pin of g_row[7].row[43] from
the west and ends at x = 35.910 um, 5 nm inside the shape, where the
nearest M3 tracks are at 35.901 and 35.937 um. The router finds no access
point for such an end and stops the whole route.

Two other explanations were tested and ruled out. The router's pin access
on the changed layout differs from the base's (13,329 groups and 10,099
access points, against 13,353 and 10,090), because 40 cells are gone. With
the pin access taken before the change, which reproduces the base's
figures exactly, and the route run with -no_pin_access, the route stopped
on the same SE pin. Dropping the guides of the untouched nets did not help
either.

The ECO now finds, before the route, every net with an M2 wire point that
lies inside an M2 pin shape off the M3 tracks (FLW-0976), destroys its
wires and routes it with the change. On the base layout these are 24 nets,
net3026, net3011 and net2797 among them::

   [INFO FLW-0976] net3026 ends inside u_store.g_row\[7\].row\[43\]$_DFF_P_/SE between M3 tracks, at 35.910, 136.035
   [INFO FLW-0969] Rerouting 24 nets that end inside an M2 pin

Rerouting the scan enable nets alone gets past the SE pins but not past
the D pin. A route costs 40 to 50 minutes at four threads however few nets
change, because each of the first three passes covers the whole die.

.. list-table:: Detailed routes of ECO a
   :header-rows: 1

   * - Rerouted with the seven nets
     - Violations after passes 0, 1 and 2
     - Result
   * - none
     - (stopped in pass 0)
     - DRT-1231 at g_row[7].row[43]/SE after 3 minutes
   * - the 97 scan enable nets
     - 2,896, 828
     - DRT-1231 at g_row[12].row[14]/D in pass 2, after 36 minutes
   * - the 12 scan enable nets that end inside an SE pin
     - 1,018, 660
     - DRT-1231 at g_row[12].row[14]/D in pass 2, after 30 minutes
   * - the 24 nets that end inside an M2 pin
     - 1,040, 660, 665
     - no violation and no antenna violation after 7 passes, 42 minutes

Timing after the route
----------------------

The extraction and the repair session then ran on the routed change. Its
slack on the ECO's own extraction, with the flow constraints read again as
sign-off reads them, is within 2.4 ps of the base's, and the repair found
nothing to mend at its margins (8 ps of hold, 10 ps of setup)::

   Before the repair, slow corner: setup WNS 25.0 ps, TNS 0.0 ps, hold WNS 24.5 ps, TNS 0.0 ps
   Before the repair, fast corner: setup WNS 215.0 ps, TNS 0.0 ps, hold WNS 8.3 ps, TNS 0.0 ps
   [INFO FLW-0970] Repair changed 0 cells:

.. list-table:: Slack before and after the ECO, in ps
   :header-rows: 1

   * - Check
     - Base (its own extraction)
     - ECO a after the route
   * - setup, slow corner
     - 22.6
     - 25.0
   * - hold, slow corner
     - 24.8
     - 24.5
   * - setup, fast corner
     - 217.3
     - 215.0
   * - hold, fast corner
     - 8.5
     - 8.3

The routed change still holds 14 of the 24 nets with an M2 wire end inside
an M2 pin off the M3 tracks, net3026 again at 35.910, 136.035 um, so the
router writes such ends itself. The repair session therefore keeps the
routed layout when it changes no cell, as here, and otherwise runs the
same search before its own route::

   [INFO FLW-0970] Repair changed 0 cells:
   [INFO FLW-0973] Repair changed no cell, so the routed layout is kept

Sign-off
--------

The first sign-off of the finished lane (run lane-eco-a-5) failed two
items::

   FAIL  frozen       7 of 9 items passed, 60 s
           fail layer/M6: 27 changes: _00540_ (VIA56 new at 31.932 125.968), _01545_ (VIA56 new at 37.548 36.048), ...
   FAIL  electrical   12 of 13 items passed, 161 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: spare_in[0]

spare_in[0] reached the spare NAND2 directly, while every other input
reaches its logic through a buffer. The change now takes the spare buffer
of the same group (spare_0_bufx2) between the pin and the NAND2, so eight
nets are rerouted with the change in place of seven::

   [INFO FLW-0965] spare_0_bufx2, spare_0_nand2x1 and spare_0_invx1 load credits_low$_SDFF_PP0_ from spare_in[0] and net2986

The 27 nets on M6 and V5 are nets that the change never touched. The
detailed router reworked their M6 wires and V5 vias while it routed the
change's nets beside them. 13 of them are clock nets below the tree's
buffers, so the clock tree's cells, places and sinks are kept but some of
its wires are not. The grid's M6 straps and their vias keep their shapes.
The same 27 nets came back in the rebuilt route, and the frozen table lists
them with this reason. The router also changed wires of other untouched
nets below M6, so sign-off counts 528 rerouted nets against the 32 whose
wires the change destroyed.

The rebuilt lane (run lane-eco-a-6, flow of commit fc8ba3b) is at
``SIGNOFF PASS``::

   PASS  frozen       9 of 9 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 135 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  ir           2 of 2 items passed, 390 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  drc          3 of 3 items passed, 562 s
   SIGNOFF PASS psr_lane_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   figures: cells_added=1 cells_removed=40 cells_resized=0 cells_moved=0 nets_rerouted=528

.. list-table:: Sign-off of the base and ECO lanes, worst over both modes, in ps
   :header-rows: 1

   * - Check
     - Base (run rel-3)
     - ECO a (run lane-eco-a-6)
   * - setup, SS
     - +22.6
     - +24.9
   * - hold, SS
     - +24.8
     - +24.5
   * - setup, FF
     - +217.3
     - +214.9
   * - hold, FF
     - +8.5
     - +8.2
   * - static drop, VDD
     - 0.91%
     - 0.91%

The own checks pass on the ECO lane. ``make eco-check-targets-psr_lane``
reads 47.7% utilization (on the base's placed database, since the ECO
places no cell), 8.7% SLVT, the pin order and 198.2 ps of insertion delay,
and ``make eco-scan-flush-psr_lane`` shifts the four chains of 1,152,
1,150, 1,147 and 1,152 flops. Gate simulation of the ECO bench on the
netlist passed in sign-off (gatesim, 24 items).

Open
----

- The equivalence check compares the functional mode only. The scan
  flush covers shift.
- The lane's ECO views are written from this database, and the top reads
  them. The path from the top's credits_low into spare_in[0] is judged at
  the top.

ECO a on the gated base (run lane-eco-a-s15)
--------------------------------------------

Run lane-eco-a-s15 built ECO a on the lane of run s15, whose SRAMs have
clock gates and whose tree has smaller buffers. The change itself came out
as in release 1.0::

   [INFO FLW-0962] credits_low$_SDFF_PP0_ placed at 26.352, 26.460 in place of u_banks.g_bank\[2\].u_arbiter.lost\[1\]$_SDFFE_PP0P_, clock clknet_leaf_9_clk_regs
   [INFO FLW-0966] Removed 43 cells and 47 nets, added credits_low$_SDFF_PP0_

The first sign-off failed only frozen, whose list named release 1.0's
gate names. The new base was synthesized again, so the lost-grant logic now
has other names, and a delay cell (hold4087) stood on a scan hop between
two removed registers. The router also reworked the M6 wires or V5 vias of
27 untouched nets, 15 of them clock nets below the tree's buffers. With
the list renewed from the run's start and final layouts, the second
sign-off gave ``SIGNOFF PASS psr_lane_eco: 29 passed``: 1 cell added, 43
removed, 536 nets rerouted, setup +32.0 ps at SS and hold +9.6 ps at FF.
