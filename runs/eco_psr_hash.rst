ECO b on the routed hash partition
==================================

ECO b is built on the routed and signed-off base hash partition by ``make
eco-revision-psr_hash``, at four threads. The stage synthesizes the patched
hash RTL (eco/b, applied by ``make eco-sources``) with the partition's own
settings, and runs three OpenROAD sessions on a copy of the base's
6_final.odb: the functional change with its own reroute
(flow/psr_hash/eco_refresh.tcl), an extraction, and a repair of hold and
setup on the extracted layout. The last two are the lane's own
(flow/psr_lane/eco_extract.tcl and eco_repair.tcl), which are generic. The
result then goes through the base's finishing to GDS. ``make
eco-views-psr_hash`` writes its LEF and one Liberty file per corner into
build/eco/psr_hash/views, and ``make eco-scan-flush-psr_hash`` shifts every
chain of the ECO netlist. You run them with ``ECO_HASH_BASE_STAGE=``
empty when the routed base already exists. Run hash-eco-b-2 below is the
one that was signed off.

Functional change
-----------------

The change adds one register and rewires five spare gates. refresh is an
SDFHx1 (LVT) on clock leaf clknet_leaf_62_clk_regs, placed beside the flop
of chain 3 that it precedes. Its D is spare_in[0] and not reset, from the
spare buffer, NAND2 and inverter of group 1, which stands about 31 um from
the pin beside the reset register. The force request's next state becomes
the base's next state OR refresh, a NAND2 of the base's inverse (the spare
inverter of group 3) and refresh's QN, beside the force request::

   [INFO FLW-0980] u_frame.force_request$_SDFFE_PP1P_ at 41.121, 102.465 takes its next state from _03875_
   [INFO FLW-0981] refresh$_SDFF_PP0_ placed at 40.122, 30.780 beside gen_stream\[3\].u_stream.u_check.first_index\[10\]$_DFFE_PP_, clock clknet_leaf_62_clk_regs
   [INFO FLW-0982] chain 3 scan_in[3] scan_out[3]: refresh$_SDFF_PP0_ joined between gen_stream\[3\].u_stream.u_check.first_index\[7\]$_DFFE_PP_ and gen_stream\[3\].u_stream.u_check.first_index\[10\]$_DFFE_PP_
   [INFO FLW-0983] spare_1_bufx2, spare_1_nand2x1 and spare_1_invx1 load refresh$_SDFF_PP0_ from spare_in[0] and net1972
   [INFO FLW-0984] spare_3_invx1 and spare_3_nand2x1 set u_frame.force_request$_SDFFE_PP1P_ from _03875_ and refresh_n

The register joins its chain at a hop between two flops of its own clock
leaf whose QN reaches the next SI with no hold buffer between, so both new
hops are of a kind that held in the base. The hash partition has no tie
cell on spare_in[0], because the top ties the spare inputs, so no tie is
removed.

.. list-table:: Chains of the ECO netlist (``make eco-scan-flush-psr_hash``, all PASS)
   :header-rows: 1

   * - Chain
     - Base
     - ECO
   * - 0
     - 564
     - 564
   * - 1
     - 564
     - 564
   * - 2
     - 564
     - 564
   * - 3
     - 564
     - 565 (inverted from scan_in to scan_out)

Equivalence
-----------

Against the plain synthesis of the patched RTL, sign-off's equivalence check
could not decide the CRC engines (run on the database of the change, before
any reroute)::

   ERROR equiv        5 of 6 items passed, 636 s
           error registers: 128 of 2257 registers' next states are undecided: gen_stream[0].u_stream.u_crc.crc_state[0], ...

The cause is the synthesis, not the change. A synthesis of the base RTL
repeats the base's netlist exactly (apart from source paths), but the
patched RTL, which only adds refresh and one term of the force request,
gives other XOR trees for all four CRC engines (1,442 XNOR2x2 in RVT
against 1,573, for example). Each CRC bit is the parity of about 64
operand bits, and the check's SAT sweep decides none of them between two
different trees within its limits. With patience = 6, 125 registers were
still undecided after 742 s.

The reference of the equivalence check is therefore built by
scripts/eco_reference.py in ``make eco-synth-psr_hash``. It takes the base
synthesis and replaces the fan-in cones of refresh and the force request
with those of the patched RTL's synthesis (12 cells and the new register,
one base cell swept). Every other register then has its base synthesis,
whose RTL the patch does not change. Sign-off's rtl check compares the
final netlist with the patched RTL itself, by proof for everything but the
CRC state, whose 127 points rest on 20,000 random cycles as in the base.
In run hash-eco-b-2::

   PASS  equiv        6 of 6 items passed, 42 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  rtl          7 of 7 items passed, 113 s
           note: not a full proof: 127 of 7183 compare points rest on 20000 random cycles (gen_stream[0].u_stream.u_crc.crc_state[0], ...)

Route
-----

The change rerouted the 14 nets that gained or lost a pin (the clock leaf,
the scan hop, spare_in[0], the tie nets of groups 1 and 3 and the new nets)
and the 17 untouched nets whose M2 wire ends inside an M2 pin off the M3
tracks (FLW-0976, as found on the lane). The detailed route stopped on no
pin and ended clean after seven passes in 10 min 44 s (213, 54, 42, 3, 1, 1
and 0 violations), with no antenna violation.

The repair session then found nothing to mend at its margins (8 ps of hold,
10 ps of setup) and kept the routed layout::

   Before the repair, slow corner: setup WNS 42.7 ps, TNS 0.0 ps, hold WNS 22.3 ps, TNS 0.0 ps
   Before the repair, fast corner: setup WNS 192.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   [INFO FLW-0970] Repair changed 0 cells:
   [INFO FLW-0973] Repair changed no cell, so the routed layout is kept

On the final layout with the flow constraints (scan enable free), the new
paths have this slack:

.. list-table:: Slack of the new paths, in ps
   :header-rows: 1

   * - Endpoint
     - Setup, slow corner
     - Hold, fast corner
   * - refresh D (from spare_in[0])
     - 297.4
     - 22.9
   * - force request D (from refresh)
     - 413.1
     - 46.8
   * - refresh SI
     - 756.8
     - 40.0
   * - first_index[10] SI (from refresh)
     - 769.6
     - 31.9

Sign-off
--------

The first route (run hash-eco-b-1) failed two sign-off items::

   FAIL  electrical   12 of 13 items passed, 44 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: spare_in[0]
   FAIL  frozen       7 of 9 items passed, 58 s
           fail layer/M6: 1 changes: _10951_ (VIA56 new at 42.588 59.024)
           fail layer/V5: 1 changes: _10951_ (VIA56 new at 42.588 59.024)

Every other input of the partition has a buffer at its pin, so the change
now takes the spare buffer of group 1 for spare_in[0]. _10951_ is a net that
the change never touched. The detailed router reworked its wire 2 um east of
the new M5 run of refresh_n and added a jog on M6 with two vias. The second
route made the same jog, and the frozen table lists the net with that
reason. The grid's M6 straps and their vias are unchanged, which is what
the frozen layers hold.

The frozen check counts the change as 1 cell added, 0 removed, 0 resized
and 0 moved, against the limit of 300, with 60 nets rerouted (the 31 above
and the neighbours that the detailed router reworked). The five spare gates
keep their places and only change their connections. The first full run of
hash-eco-b-2 failed only its record item, because runs/signoff.csv had no
row for psr_hash_eco. After one run with ``--record`` and the commit of its
rows, the run into build/eco/signoff/psr_hash gave::

   SIGNOFF PASS psr_hash_eco: 30 passed; not applicable: lock, antenna, levels, faults

.. list-table:: Sign-off before and after ECO b
   :header-rows: 1

   * - Figure
     - Base (run rel-3)
     - ECO b (run hash-eco-b-2)
   * - setup, func, SS / TT / FF (ps)
     - 42.5 / 152.3 / 192.2
     - 42.4 / 152.2 / 192.1
   * - hold, func and shift, SS / TT / FF (ps)
     - 22.4 / 14.9 / 10.0
     - 22.4 / 14.8 / 10.0
   * - setup, shift, SS (ps)
     - 4,599.5
     - 4,599.4
   * - clock skew (ps)
     - 53.4
     - 53.3
   * - static IR drop
     - 0.68%
     - 0.68%
   * - DRC violations
     - 0
     - 0
   * - placed cells
     - 15,923
     - 15,924
   * - cell area (um2)
     - 2,400.7
     - 2,401.0

Not checked
-----------

- Scan chain 3 now inverts from scan_in[3] to scan_out[3]. The hash
  partition's own flush expects that, but the top's flush with the ECO
  netlist has not run.
- The top's refresh_pulse path to spare_in[0] is judged only against the
  partition's port budget here. Flat timing of the ECO revision has not
  run.
- The bench of the ECO revision ran in sign-off through the top's bench
  (bench and gatesim pass), but the whole ECO revision of the top was not
  built here.

ECO b on the gated base (run s15)
---------------------------------

Release 1.1 gates most of the hash partition's registers, and the first ECO
build on that base (run hash-eco-b-s15-1) placed refresh beside a bank read
data register, on a leaf below that register group's clock gate::

   [INFO FLW-0981] refresh$_SDFF_PP0_ placed at 23.220, 29.700 beside u_store.gen_bank\[0\].u_bank.read_data\[61\]$_DFF_P_, clock clknet_2_1__leaf_u_store.gen_bank\[0\].u_bank.read_clk_clone1

refresh then loaded only in the cycles after a bank read. Sign-off caught
it in equiv (refresh's next state differs from the netlist), rtl, and in
gatesim, where the runs eco_force, eco_force_rise and eco_force_resets
failed from every start. Its QN also ran 105 um to the force request's
spare group, and the spare NAND2's input missed the slew limit at SS
(0.3228 ns against 0.32 ns).

The stage now takes a hop only on a leaf that clk reaches through buffers
and inverters alone, and takes the hop nearest the middle of the two spare
groups, so that the register's D and QN wires share the distance. In run
hash-eco-b-s15-2 refresh stands on clknet_leaf_23_clk_regs::

   [INFO FLW-0981] refresh$_SDFF_PP0_ placed at 33.804, 88.020 beside u_store.compare_word\[5\]$_DFFE_PP_, clock clknet_leaf_23_clk_regs
   [INFO FLW-0982] chain 1 scan_in[1] scan_out[1]: refresh$_SDFF_PP0_ joined between u_store.compare_word\[7\]$_DFFE_PP_ and u_store.compare_word\[5\]$_DFFE_PP_

Every check passed except frozen, whose list still named release 1.0's
reworked net and not the three nets that the router reworked on M6 near
(8.3, 173.1) um this time. With the list renewed, the whole sign-off of run
hash-eco-b-s15-2 gave ``SIGNOFF PASS psr_hash_eco: 29 passed``.
