ECO a and b on the routed top
=============================

Both functional ECOs are built on the routed and signed-off base top by
``make eco-revision-psr_top``, at four threads. The stage synthesizes the
patched top RTL (revision ab of ``make eco-sources``) with the top's own
settings, which gives the reference of the equivalence check, and runs on a
copy of the base's 6_final.odb: ECO a (flow/psr_top/eco_credits.tcl) and
ECO b (flow/psr_top/eco_refresh.tcl), each a session with its own reroute,
then the base's two repair rounds (slew, then hold and setup) on the
extracted layout, the base's threshold-voltage swap and two hold rounds
(which also split the changed nets' wires that are still slow, see
Release 1.3: frozen list and slew), a
reroute of the nets that the last route left shorted against a partition
(flow/psr_top/eco_shorts.tcl, see Shorts against a partition), finishing,
GDS and a report of the new paths (flow/psr_top/eco_paths.tcl). ``make eco-scan-flush-psr_top`` shifts every
chain of the ECO netlist.

The first full run (top-eco-ab-3) read the base partitions' views and
merged their GDS, because the ECO lane's views did not exist yet. The stage
names the ECO partitions' views and GDS by default, and run top-eco-ab-4
(flow of commit 52f0095) read them and is at ``SIGNOFF PASS``, as given at
the end.

Functional change
-----------------

No tool computes the patch, so each ECO copies the D cones of its registers
and of the partition inputs it drives from the patched netlist into the
database (flow/psr_top/eco_cone.tcl). A cone is walked back to registers,
partitions and ports, whose names match. Each gate of the cone is first
looked for in the database, as a gate of the same kind whose inputs read
the same nets ahead of any buffers. A gate that is found is reused, a free
spare of the same cell within 40 um stands in for a missing one, and only
the rest are new cells. Each new register joins the chain of its clock
after the nearest flop on an ungated leaf of that clock and takes that
flop's clock leaf and scan enable::

   [INFO FLW-0946] u_composer.credits_low$_SDFF_PN0_ joins chain 20 after u_composer.credits\[2\]$_DFFE_PP_ on clknet_3_2_0_clk_tap_south_2_clk
   [INFO FLW-0953] ECO eco_credits_ reused 1 gates of the database: _14808_
   [INFO FLW-0949] ECO eco_credits_ added 2 cells, took 1 spares (spare_south_4) and removed 4 (u_lane0_7, u_lane1_11, u_lane2_15, u_lane3_19)
   [INFO FLW-0946] u_refresh_request_sync.stage1$_DFF_P_ joins chain 20 after g_stream\[2\].u_pin.hash_data\[44\]$_SDFFE_PN0P_ on clknet_leaf_19_clk_tap_north_2_clk
   [INFO FLW-0946] u_ring_node.force_changed$_SDFF_PN0_ joins chain 21 after u_ring_node.ring_tx_data\[11\]$_SDFFE_PN0P_ on clknet_2_1__leaf_ring_tap_vertical_2_clk
   [INFO FLW-0949] ECO eco_refresh_ added 34 cells, took 2 spares (spare_south_5, spare_south_2) and removed 6 (u_hash_3, _19108_, _19106_, _19107_, _19105_, _19104_)

ECO a adds credits_low and one AND4 that reads the three upper credit bits
and the composer's reset. The spare inverter spare_south_4 drives the four
lanes' spare_in[0] from its QN, and the four tie cells of those inputs are
removed. ECO b adds the eight registers of the handshake, 26 gates of their
cones and of the new read cone of u_ring_node.ring_tx_data[15], which
answers force_changed for CTRL, and takes two spare gates. It removes the
hash partition's tie cell and the five gates that only the old read cone
used. The 23 reused gates are the ring node's decode and the core reset's
test bypass.

.. list-table:: Chains of the ECO netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Base
     - ECO
   * - 20
     - clk
     - 2,900
     - 2,905
   * - 21
     - ring_clk
     - 108
     - 112

Neither synchronizer's first stage ends a chain. The shift simulation of
the ECO netlist passed, with the base partitions' netlists::

   ok    chain 21: scan_in[21] to scan_out[21], marker after 112 cycles, not inverted, 112 flops in order
   scan_flush: psr_top PASS, 22 chains, 23705 flops

Equivalence and frozen
----------------------

Sign-off's equivalence with the patched RTL's synthesis passed on the
database of the change before any rerouting, and again on the final
database::

   PASS  equiv        6 of 6 items passed, 26 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[20], scan_out[21]

The frozen table (signoff/psr_top_eco.toml) keeps ports, clock tree, pins,
pin order, outline, placement and the M8 and M9 grid. Its exceptions are
the nine new registers, the five spare input ties, the five gates of the
old read cone, and eight cells that the repair rounds resized and the
legalizer shifted by at most 0.6 um. The last group was found by the first
full sign-off run::

   FAIL  frozen       8 of 9 items passed, 72 s
           fail placement: 8 changes: _10869_ (was 176.904 194.67 MX, is 176.85 194.67 MX), place3170 (was 226.26 187.92 R0, is 226.314 188.46 R0), spare_south_4 (was 201.69 5.67 MX, is 201.528 5.67 MX), ...

Cause and fix of the reset path
-------------------------------

The first two trials missed setup on the core reset's tree. In the first,
the copied cones read the reset synchronizers' outputs through new copies
of the test bypass, placed between their inputs, so the stage2 register of
u_core_reset drove a long new wire::

   Before the ECO's design round, slow corner: setup WNS -120.6 ps, TNS -23854.4 ps, hold WNS -1.7 ps, TNS -15.8 ps

In the second, gates of the database were reused, but the bypass's NOR2
reads its inputs in the other pin order, so the AO21 behind it was copied
again onto the same register output (64.8 ps to 97.8 ps of clock to
output), and new gates sat at the mean of their loads, 66 um from the
reset trunk that they read::

   Before the ECO's design round, slow corner: setup WNS -40.7 ps, TNS -1136.8 ps, hold WNS -1.7 ps, TNS -15.3 ps

The fix compares the inputs of symmetric gates as a set, places every new
gate at the register that its cone feeds, and makes a cone read the
nearest copy of a buffered net, through a new inverter where that copy has
the other polarity. The reset path then read 15.6 ps, as in the base.

Reroute and repair
------------------

.. list-table:: Changes at the top
   :header-rows: 1

   * - Step
     - Cells
     - Nets rerouted
     - Route
   * - ECO a
     - 2 added, 1 spare used, 4 removed
     - 11, and 9 that end inside an M2 pin
     - 189 violations after the first pass, 0 after the fourth
   * - ECO b
     - 34 added, 2 spares used, 6 removed
     - 69, and 1 that ends inside an M2 pin
     - 495 violations after the first pass, 0 after the sixth
   * - Design round
     - 45 changed: 25 buffers added, 14 resized, 17 wire buffers made BUFx6f
     - 71
     - 0 violations
   * - Timing round
     - 4 hold buffers added
     - 8
     - 0 violations

The design round found 129 slew violations at its 25% margin, most of them
on nets that the change did not touch. The stage took 31 minutes. Its last
session, the report of the new paths, stopped on a method that OpenSTA
lacks, and it was run again alone on the final database after the fix.

.. list-table:: Slack on the flow's own extraction, in ps
   :header-rows: 1

   * - Check
     - Base
     - ECO a and b
   * - setup, slow corner
     - 15.4
     - 15.3
   * - hold, slow corner
     - 5.5
     - 5.5
   * - setup, fast corner
     - 228.3
     - 228.6
   * - hold, fast corner
     - 4.9
     - 5.0

New paths
---------

.. list-table:: New paths of the ECO, slack in ps
   :header-rows: 1

   * - Path
     - Check
     - Slow corner
     - Fast corner
   * - refresh_request to u_refresh_request_sync.stage1
     - 943 ps bound
     - 742.0
     - 846.8
   * - refresh_acknowledge to u_refresh_acknowledge_sync.stage1
     - 943 ps bound
     - 541.4
     - 729.1
   * - refresh_pulse to u_hash/spare_in[0] (ECO hash views)
     - setup
     - 598.7
     - 774.6
   * - refresh_pulse to u_hash/spare_in[0] (ECO hash views)
     - hold
     - 97.7
     - 11.3
   * - credits_low to u_lane0..3/spare_in[0] (base lane views)
     - none
     - arrival 877.0 to 915.6
     - arrival 504.5 to 539.3

The base lane's view has no check at spare_in[0], which the base lane does
not read, so the credits_low path is unconstrained in this run. The
refresh_pulse rows come from the same report with the ECO hash partition's
views, which existed by then.

Sign-off
--------

The full sign-off of the final database ran from revision ab's tree with the
base partitions' views, GDS and sign-off runs (``-D lane=build/psr_lane -D
hash=build/psr_hash``, 19 minutes). Every check of the design passed, and
two checks of the project's records failed::

   PASS  equiv        6 of 6 items passed, 50 s
   PASS  frozen       9 of 9 items passed, 45 s
   PASS  crossings    7 of 7 items passed, 43 s
   PASS  slack        36 of 36 items passed, 38 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  lvs          7 of 7 items passed, 482 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail psr_lane: build/signoff/psr_lane/report.json says PASS, but changed since: rtl/psr_hash.sv, rtl/psr_hash_frame.sv, rtl/psr_lane.sv, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for psr_top_eco: run once with --record, and commit it
   SIGNOFF FAIL psr_top_eco (not signed off): 30 passed; failed: levels, record; not applicable: lock, antenna

levels fails because the base partitions were signed off on the base RTL.
It can pass only on the ECO partitions' own sign-off runs, which the
configuration now names (build/eco/signoff/psr_lane and psr_hash). record
needs a run with ``--record`` whose row is committed, and none was made.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base (rel-3)
     - ECO a and b
   * - setup slack, SS (func)
     - 15.4 ps
     - 15.3 ps
   * - hold slack, FF (func)
     - 3.3 ps
     - 3.4 ps
   * - cells added, removed, resized, moved
     -
     - 65, 10, 19, 8
   * - nets rerouted
     -
     - 188
   * - cell area
     - 2,312.5 um2
     - 2,320.6 um2

The 65 added cells are the 36 of the two changes and the 29 buffers of the
repair rounds, so 73 cells were added or moved at the top.

Run on the ECO partitions
-------------------------

Run top-eco-ab-4 built the stage again from the routed base with the ECO
lane's and hash partition's views and GDS (``make eco-revision-psr_top``,
27 minutes at four threads). The two changes made the same cells as
before. Their reroutes ended with no violation, the design round changed
47 cells and rerouted 73 nets, and the timing round added 4 hold buffers::

   Before the ECO's design round, slow corner: setup WNS -81.2 ps, TNS -232.3 ps, hold WNS 4.4 ps, TNS 0.0 ps
   [INFO FLW-0980] ECO changed 47 cells
   Before the ECO's timing round, fast corner: setup WNS 228.6 ps, TNS 0.0 ps, hold WNS -4.0 ps, TNS -4.0 ps
   [INFO FLW-0989] 0 endpoints short of 5.0 ps of hold after the repair
   Final, functional mode, slow corner: setup WNS 14.8 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
   Final, functional mode, fast corner: setup WNS 228.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps

The ECO lane's view checks spare_in[0], so the credits_low path into the
lanes is timed in this run. The worst of the four lanes::

   credits_low, slow corner, setup: u_composer.credits_low$_SDFF_PN0_/QN to u_lane0/spare_in[0], arrival 985.1 ps, slack 400.1 ps
   credits_low, fast corner, hold: u_composer.credits_low$_SDFF_PN0_/QN to u_lane2/spare_in[0], arrival 435.0 ps, slack 33.3 ps
   refresh_pulse, fast corner, hold: refresh_pulse$_SDFF_PN0_/QN to u_hash/spare_in[0], arrival 388.9 ps, slack 12.2 ps

Sign-off ran from revision ab's tree with the ECO partitions' sign-off
runs (build/eco/signoff/psr_lane and psr_hash), whose levels check then
passed, and wrote the record rows::

   PASS  crossings    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  frozen       9 of 9 items passed, 62 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS psr_top_eco: 31 passed; not applicable: lock, antenna, record
   figures: cells_added=67 cells_removed=10 cells_resized=19 cells_moved=8 nets_rerouted=190

.. list-table:: Sign-off of the base and ECO tops, in ps
   :header-rows: 1

   * - Check
     - Base (run rel-3)
     - ECO a and b (run top-eco-ab-4)
   * - setup, SS (func)
     - +15.4
     - +14.8
   * - hold, FF (func)
     - +3.3
     - +3.4
   * - static drop
     - 1.64%
     - 1.64%
   * - cell area
     - 2,312.5 um2
     - 2,320.8 um2

67 cells are added and 8 moved at the top, 75 against the limit of 300.
The same frozen table as in run top-eco-ab-3 passed, so the repair
resized and moved the same cells.

The own checks on the ECO revision: ``make eco-scan-flush-psr_top`` shifts
22 chains of 23,678 flops through the ECO top and partitions, with chain 20
at 2,905 flops and chain 21 at 112. ``make eco-flat-timing`` meets setup
and hold in both modes at both corners (func +14.8 ps setup at SS, +5.0 ps
hold at FF). ``make eco-check-targets-psr_top`` passes channels, SLVT and
pins, and misses the clock target as the base does (partition pins within
34.0 ps of due against 25 ps), because the ECO keeps the base's clock tree.
That miss stands in signoff/pending (psr_top_eco_clock_pins).

Release 1.1 trial (run top-s16-c-eco)
-------------------------------------

Run top-s16-c-eco built the ECO revision on the base top of run top-s16-c
and the ECO partitions of run s15 (``make eco-revision-psr_top``, four
threads, flow of commit 0638c22). Its first build stopped in the timing
round with RSZ-0074: repair_timing could not build the global route of
net2682 (route to 1 of its 22 pins), a net that neither change nor the
design round had touched, and the same came when it ran again without
buffering moves. The round now repairs setup a second time with the
changed nets estimated from placement::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2683/Y' and net 'net2682' at grid (218025, 198075): found route to 1 pins, expected 22
   [WARNING FLW-0993] Setup repair stopped (RSZ-0074), repairing again with placement estimates for changed nets
   [INFO FLW-0996] Split 4 wires for slew

The frozen list names the cells of this base: the new registers, the
spare-input ties and the old read cone of ring_tx_data[15] matched as
before, and the five cells that the legalizer moved along their rows
(0.05 to 0.27 um) replace release 1.0's resized cells. ``signoff run
--only frozen`` passed with it (9 of 9) before the full run. Sign-off
(``signoff run signoff/psr_top_eco.toml --record`` from revision ab's
tree)::

   PASS  frozen       9 of 9 items passed, 57 s
   PASS  levels       2 of 2 items passed, 0 s
   FAIL  electrical   7 of 13 items passed, 42 s
           fail slew/func/SS: 1 pins over; worst eco_refresh_39/C 0.4255 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 42 s
           fail setup/func/SS: -0.003445 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/QN to g_stream[0].u_pin.hash_tile[0]$_SDFFE_PN0P_/D; 7 of 7013 endpoints miss, by 0.01213 ns in all
   OPEN  goals        4 of 5 items passed, 0 s
           fail placed_cells: 14212 (at most 14000)
   SIGNOFF FAIL psr_top_eco (not signed off): 28 passed; failed: slack, electrical; open: goals

The chip draws 54.62 mW and the top's own cells 7.69 mW; hold is +4.3 ps.
The first build's sign-off had read five pins over the slew limit at SS;
the timing round's split took four of them off. The fifth, eco_refresh_39/C, is fed from x = 228 um across
u_lane2 to x = 308 um; its buffer was to stand halfway, over u_lane2, and
the legalizer put it back in the channel beside its driver, so the wire
stayed. The setup miss is on the reset's fanout, which the repair on
placement estimates read as met (+14.5 ps) and the rerouted layout as
-3.4 ps. Both are open: the split must place its buffer in a channel on
the way, and the top has no swap-only timing stage on its routed database
as the partitions have.

Base cells in place (release 1.1)
---------------------------------

The frozen list of run s18 named five base wire buffers (wire6136,
wire6137, wire6144, wire6156, wire6157) that the design round had
strengthened to BUFx6f for loads 43 to 51 um away, on nets that neither
change had touched, and that the legalizer then moved by up to 0.27 um
beside their neighbours. Such a list holds only for the base run that
made it. The repair rounds of the ECO revision now read the routed base
(ECO_BASE_ODB, the copy 5_4_eco_base.odb) and keep every base cell in
place: a base cell that a round resizes keeps its new master only where
that fits at its place, inside the core and clear of every cell that
stays, and otherwise gets its base master back (FLW-0971); every base
cell is held while the new cells are legalized; and setup repair runs
with -skip_buffer_removal, so that no base buffer goes (commit b7d26b1).
The frozen list now names only the two changes' cells.

The rounds were tried on the ECO revision of run s18 (its
5_6_eco_refresh.odb, flow of commit b7d26b1, four threads). The design
round restored the five wire buffers, which sign-off had passed as BUFx2
in the base, and kept three other base cells' new sizes::

   [INFO FLW-0970] 86489 cells of the routed base keep their places
   [INFO FLW-0971] wire6136: BUFx6f_ASAP7_75t_R does not fit at its place, back to BUFx2_ASAP7_75t_L
   ...
   [INFO FLW-0972] Base cells resized in place: 3 kept, 5 restored

The timing round then kept all 23 of its threshold-voltage swaps of base
cells (same footprint), added no hold buffer and split one wire for slew.

The fit test held a new size against the cells that stay and the new
sizes already kept, but not against the base footprints of the other
resized cells, which could still get their masters back. On the
area-mapped top of run rel-1.1b (commit ca74869) the design round
strengthened 27 base wire buffers; wire6683 kept its BUFx6f, which covers
the base footprint of wire6685 beside it, and wire6685, whose BUFx6f did
not fit, went back to its BUFx2 there; wire6708 and wire6710 did the same.
After the route the placement check stopped the round (DPL-0033, two
overlaps), and the ECO revision of that run was not built. The fit test
now counts every other resized base cell's base footprint too (commit
ee008ad), so a cell that gets its master back always finds its place
free. On the same base (run rel-1.1c) the design round then reported
9 kept and 13 restored, against 10 and 12 before: wire6683 and wire6708
now go back to BUFx2, and wire6710, whose base footprint wire6708 no
longer covers, keeps its BUFx6f.

Shorts against a partition (release 1.2)
----------------------------------------

On release 1.2's base (run rel-1.2b), the ECO revision's design round put
66 buffers on 38 nets for slew, and its route ended with two shorts on
M6 that the router's twenty iterations kept: net6772 (wire6775, a BUFx6f
east of u_lane2, to an OR4x1 west of it, routed round the lane's south
side) against u_lane2 at (305.0, 33.1) um, and net6773 (wire6776 to
u_hash/s3_tile[2] on the hash partition's east side) against u_hash at
(223.7, 174.0) um. In both, the net's M7 wire ran on a track just inside
the partition's M6 obstruction (x = 305.040 um, where the lane's
obstruction ends at 305.232 um; x = 223.696 um, where the hash
partition's ends at 223.776 um), so the M6 end of the via from M7 stood
on the obstruction. The timing round rerouted both nets, since they kept
a marker, to the same wires; the two hold rounds found no endpoint to
mend and routed nothing. Sign-off of that ECO revision failed on routing
alone among its checks (rules/Short/M6: 2), with the listed cell goal
open.

The stage 5_16_eco_shorts (commit c33f2d5) reads the markers of the last
route, and for each short between a net and a partition bars the layer
above the marker's layer with a temporary obstruction along the nearest
side of the partition's obstruction, from 0.3 um inside it to 0.05 um
outside, over the side's length. It destroys the nets' wires, routes them
again and removes the obstructions before it writes the database. In the
routed layouts of runs rel-1.2b and rel-1.2c, no wire of another net lies
in either band: the nearest M7 wires stand at 305.360 um (net6453) and
223.888 um (net4760), whose edges keep 0.062 and 0.046 um from the bands.
On rel-1.2b's routed ECO database, one attempt left 0 violations (82 after
the router's first pass, 0 after its sixth). The stage stops with an error
if a short remains after three attempts, and writes its input unchanged
where the last route left none.

The base top's routed ECO (flow/psr_top/top.mk) has no such stage: its
route in runs rel-1.2b and rel-1.2c left no marker, and sign-off's routing
check passes on it.

Release 1.3: frozen list and slew (run rel-1.3b)
-------------------------------------------------

Run rel-1.3b is a ``make signoff`` of commit 185f863 from an empty build,
in which the top's ECO stages read the repair script of commit 3ab188d
and the ECO top's sign-off the frozen list of commit c52008f; under that
script the base top's own hold rounds run as before. psr_lane, psr_hash,
their ECO revisions and the base top are at ``SIGNOFF PASS`` there (base top: 13,452 placed cells,
own cells 8.00 mW, setup +10.9 ps at SS, hold +5.3 ps at FF, port skew
26.2 ps).

The four-entry composer changed the base top's synthesis and placement,
so ECO b now removes other cells of the old read cone of
ring_tx_data[15]. The frozen list names those that the stage reports::

   [INFO FLW-0949] ECO eco_refresh_ added 44 cells, took 1 spares (spare_south_5) and removed 6 (u_hash_3, _16217_, _16216_, wire6678, place3851, _16215_)

The timing round split four wires for slew. The fourth, the net from the
base wire buffer wire6778 (BUFx2, x = 233.2 um, in the channel between
u_hash and u_lane2) to wire6777 (x = 307.4 um, in the channel between
u_lane2 and u_lane3), crosses u_lane2, and no point of its ways stands
2 um clear of a partition, since the driver stands 1.4 um from the
lane's edge. The search then took the middle, over u_lane2, and the
legalizer put the BUFx6f (eco_slew_36837) in the load's channel, so that
wire6778 still drove the 74 um across the lane: 378 ps of slew at its
input on the extraction after the round, against 0.32 ns. The hold
rounds now read the loads of the nets that the ECO changed on the
extraction before them, and split those over 256 ps::

   [INFO FLW-0939] 2 changed nets with loads over 256.0 ps of slew
   [INFO FLW-0995] eco_slew_36837/A: 378 ps of slew, behind slew_mend_0 at (270.4, 80.7)
   [INFO FLW-0995] wire6802/A: 294 ps of slew, behind slew_mend_1 at (270.4, 61.2)

Both new buffers again went to x = 307.4 um. For wire6802, whose driver
stands in that channel, the BUFx6f then drove the crossing and the next
round read its load under 256 ps. For eco_slew_36837, the new buffer
stood beside it, and the second hold round read 401 ps at its input and
split once more at the middle, which again went to x = 307.4 um. The
routed ECO top so ended with three BUFx6f in a row in the load's channel
and wire6778 still driving the crossing. Sign-off of the frozen and
electrical checks on it (``signoff run signoff/psr_top_eco.toml --only
frozen,electrical`` from revision ab's tree)::

   PASS  frozen       9 of 9 items passed, 108 s
   FAIL  electrical   7 of 13 items passed, 173 s
           fail slew/func/SS: 1 pins over; worst slew_mend_06840/A 0.4188 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst slew_mend_06840/A 0.3645 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst slew_mend_06840/A 0.3385 ns (at most 0.32)

(and the same three in shift mode). The full sign-off of that ECO top,
which the make signoff ran, failed on that item alone::

   SIGNOFF FAIL psr_top_eco (not signed off): 31 passed; failed: electrical; not applicable: lock, antenna

When no point is clear, the split puts its buffer beside the driver, as a
BUFx12f (flow/psr_top/eco_repair.tcl, channel_point and
split_slow_wires), so that it drives the crossing, and the hold rounds
leave a net that a BUFx12f drives alone, since another buffer beside it
would drive the same wire (commit fc02d78). Two trials ran the second hold
round again on the run's 5_13_eco_hold.odb and 5_14_eco.spef, in a build
folder of their own, then extracted the result. These figures are from
the project's extraction, which read 378 ps on eco_slew_36837/A, as
sign-off did (0.3781 ns) in a make signoff of commit 185f863:

- trial rel-1.3b-t1, a BUFx6f beside wire6778: 314 ps at the crossing's
  far end (slew_mend_06838/A), no other load over 256 ps, none over
  320 ps;
- trial rel-1.3b-t2, the BUFx12f of the final flow: 264 ps there, none
  over 320 ps.

Run rel-1.3b-t3 built the ECO top of commit 3cfaada on the build of run
rel-1.3b (``make eco-revision-psr_top`` with that build's base top, ECO
partitions and views, eight threads, 6,918 s beside other runs). The
timing round's split put the BUFx12f beside wire6778 at once, and of the
hold rounds only the first found a changed net's load to split::

   [INFO FLW-0995] wire6777/A: 443 ps of slew, behind eco_slew_3 at (233.4, 77.9)
   [INFO FLW-0996] Split 4 wires for slew
   [INFO FLW-0939] 1 changed nets with loads over 256.0 ps of slew
   [INFO FLW-0995] wire6802/A: 294 ps of slew, behind slew_mend_0 at (307.6, 69.0)
   [INFO FLW-0939] 0 changed nets with loads over 256.0 ps of slew

Its sign-off under the release bars (``signoff run
signoff/psr_top_eco.toml --release`` from revision ab's tree)::

   PASS  frozen       9 of 9 items passed, 94 s
   PASS  electrical   13 of 13 items passed, 136 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psr_top_eco: 32 passed; not applicable: lock, antenna

The crossing's far end, wire6777/A, reads 0.2332 ns at TT and 0.2291 ns
at FF, and the worst pin at SS is output654/Y at 0.2492 ns. The ECO top
placed 13,560 cells (118 added, 10 removed, 11 resized, none moved, 420
nets rerouted); setup +12.5 ps at SS, hold +5.4 ps at FF, the chip
54.80 mW and the top's own cells 8.02 mW.

The release run rel-1.3c built the same ECO top, byte for byte, and its
sign-off passes, also under the release bars (make_signoff.rst, Release
1.3, release run).

Open
----

- The clock target of the partition pins is missed as in the base
  revision (42.3 ps against 25 ps in run rel-1.3c).
- Runs top-eco-ab-3 and top-eco-ab-4 rest on partition views, as the base
  does. Flat timing of the ECO revision covers the paths inside the
  partitions.
