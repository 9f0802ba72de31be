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

The detailed router takes up every routed net of the lane again, not only
the seven, and it stopped three times on a pin that no ECO net reaches::

   [ERROR DRT-1231] Pin u_store.g_row\[7\].row\[43\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_store.g_row\[6\].row\[32\]$_DFF_P_/SE does not have access point

Both are flop SE pins, whose M2 shapes run under the M5 straps. Destroying
the first pin's net (net3026) let the route pass it, and it then stopped on
the second (net3011), about eight minutes a stop. Dropping the guides of
every untouched net did not help, because the router takes up the routed
nets without their guides as well. The session now reroutes all 97 scan
enable nets with the seven, which both modes hold by case analysis, and
keeps the retry for a stop on any other pin.

Open
----

- The route of the change with the scan enable nets was stopped by hand
  after 26 minutes of detailed routing, without a result, so the repair on
  the extracted layout, the finishing, the views, the scan flush and the
  sign-off run of the ECO lane are not done, and no slack after the ECO is
  measured. The stage runs them in order once the route ends. Whether the
  scan enable reroute avoids every DRT-1231 stop, and how long it takes,
  is the next thing to learn.
- The frozen table keeps ports, clock tree, pins, pin order, outline and
  placement, and freezes M6 and V5, which hold the lane's top straps and
  their vias and only 319 um of signal wire. Whether the rerouted nets
  leave M6 alone is not checked yet.
- The sign-off configuration is run from a tree that ``make eco-sources``
  builds. The bench of the ECO revision was not run on this netlist.
