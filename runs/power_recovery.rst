Power recovery
==============

Sign-off's power item gives one figure for each level of Caruaru-PSR: the
power of the level's cells at the typical corner (TT), with the activity of
the workload run (test=workload, mode func, clk at 0.943 ns) annotated on
every pin. The top's figure also counts each partition copy with the figure
of that partition's own run. This record splits those figures by class of
cell and by unit, and keeps the runs that lower them.

Where the power goes (run rel-1.0)
----------------------------------

Every figure in this section is sign-off's power item at the typical corner
in the workload run, from run rel-1.0, split by scripts/power_breakdown.py.
The script reads a level's sign-off folder (report.json, the per-instance
table of the power item, the final netlist, the activity file and the
libraries that the power item read) and writes the tables below, with TSVs
beside them. You can repeat it for one level with::

   python3 scripts/power_breakdown.py build/signoff/psr_lane build/power/psr_lane.rst

The classes are these:

- SRAM, view: the fakeram_256x128 view's own power (internal, switching and
  leakage).
- SRAM, limits' adder: the 1.2 mW per SRAM that the limits add
  (macro_mw.fakeram_256x128). Sign-off's macro_power_mw includes it.
- Clock tree: every buffer and inverter in the fan-out of a clock port or of
  a clock gate's output, down to the clock pins of registers, SRAMs and
  partitions. The tree's load cells, which have no output, count here too.
- Clock gates: the ICG cells.
- Flops: every sequential cell.
- Other logic: the remaining cells.
- Fill, decap, tap: these draw nothing in this run.
- Leakage: the leakage of every standard cell. The rows above it hold
  internal and switching power only.

The script fails when the rows miss report.json's power_mw by more than
0.1%, when the SRAMs and partition copies miss its macro_power_mw, or when
an input file or column is missing. In run rel-1.0 the rows agree with both
figures on every level. The clock, flop and logic groups, each with its own
leakage, also equal the report's clock_power_mw, sequential_power_mw and
combinational_power_mw, so the classes match the power item's own grouping:

.. code-block:: text

   power_breakdown: classes add up to 22.554 mW against 22.554 mW
   power_breakdown: macros 16.756 mW against macro_power_mw 16.756 mW
   power_breakdown: clock 3.251 mW with leakage, report's clock_power_mw 3.251 mW
   power_breakdown: flops 1.586 mW with leakage, report's sequential_power_mw 1.586 mW
   power_breakdown: logic 0.961 mW with leakage, report's combinational_power_mw 0.961 mW
   power_breakdown: PASS, psr_lane within 0.1 % of power_mw

Registers, clock gates and SRAMs are given to the unit of their
hierarchical name, the first level below the partition (a generate scope
takes the instance inside it, as in gen_stream[0].u_stream). Registers of
the level's own module form the row "(psr_lane module)" and its like. Every
other cell is given a unit by connectivity. A clock tree cell goes to the
unit that holds more than half of the clock pins below it. A logic cell goes
to the unit that holds more than half of the register, clock gate, SRAM and
partition inputs that it feeds, with the votes averaged through the logic
in between. A cell whose logic reaches only output ports takes the unit of
the registers that drive it. A cell without such a majority goes to
"shared". In the unit tables each cell counts with its leakage, and the
SRAM column holds the adder as well.

**psr_lane (22.55 mW).**

===================  ======  =====  =======
Class                Cells   mW     Share %
===================  ======  =====  =======
SRAM, view                4  11.96     53.0
SRAM, limits' adder       4   4.80     21.3
Clock tree              847   3.11     13.8
Clock gates             100   0.08      0.3
Flops                 4,608   1.57      7.0
Other logic          14,916   0.95      4.2
Fill, decap, tap     27,466   0.00      0.0
Leakage              47,937   0.10      0.4
Total                        22.55    100.0
===================  ======  =====  =======

==============  ======  =======  ========  ========  ========  ========  =======
Unit            Cells   SRAM mW  Clock mW  Flops mW  Logic mW  Total mW  Share %
==============  ======  =======  ========  ========  ========  ========  =======
u_banks          1,713    16.76      0.16      0.01      0.06     16.98     75.3
u_decoder        3,008     0.00      0.79      0.48      0.24      1.52      6.7
u_index          7,964     0.00      0.66      0.40      0.41      1.48      6.5
u_beat_buffer      961     0.00      0.42      0.27      0.06      0.76      3.4
u_store          2,189     0.00      0.36      0.11      0.05      0.52      2.3
u_input          1,400     0.00      0.16      0.10      0.08      0.34      1.5
11 other units   3,240     0.00      0.69      0.21      0.06      0.96      4.3
Own cells       20,475    16.76      3.25      1.59      0.96     22.55    100.0
==============  ======  =======  ========  ========  ========  ========  =======

==============================  =======  ========  ============  ===================  ============  =================
SRAM                            View mW  Adder mW  ce_in high %  ce_in toggles (M/s)  we_in high %  clk toggles (M/s)
==============================  =======  ========  ============  ===================  ============  =================
u_banks.g_bank[0].u_sram.u_ram     2.99       1.2          3.72                 77.2          0.60               2121
u_banks.g_bank[1].u_sram.u_ram     2.99       1.2          3.70                 77.1          0.60               2121
u_banks.g_bank[2].u_sram.u_ram     2.98       1.2          3.70                 76.9          0.60               2121
u_banks.g_bank[3].u_sram.u_ram     2.98       1.2          3.68                 76.4          0.60               2121
==============================  =======  ========  ============  ===================  ============  =================

The four banks take 16.76 mW, three quarters of the lane, although ce_in
is high in only 3.7% of the cycles. Of each bank's 2.99 mW, 2.85 mW is the
view's clock pin energy, which is drawn on every edge of the free-running
clock (2,121 million toggles a second). The clock tree is next with 3.11 mW,
twice the flops' 1.57 mW. 4,332 of the 4,608 flops sit behind the lane's
100 clock gates, and most of those gates stay closed, so only 710 flops draw
0.5 uW or more. The decoder's gates are open in nearly every cycle and the
beat buffer has none, so u_decoder, u_index and u_beat_buffer carry 3.76 mW
between them, most of it in clock tree and flops.

**psr_hash (14.59 mW).**

===================  ======  =====  =======
Class                Cells   mW     Share %
===================  ======  =====  =======
SRAM, view                2   5.97     40.9
SRAM, limits' adder       2   2.40     16.4
Clock tree              144   2.41     16.5
Clock gates               4   0.00      0.0
Flops                 2,256   2.98     20.4
Other logic          13,519   0.76      5.2
Fill, decap, tap     22,524   0.00      0.0
Leakage              38,447   0.07      0.5
Total                        14.59    100.0
===================  ======  =====  =======

======================  ======  =======  ========  ========  ========  ========  =======
Unit                    Cells   SRAM mW  Clock mW  Flops mW  Logic mW  Total mW  Share %
======================  ======  =======  ========  ========  ========  ========  =======
u_store                  4,162     8.37      0.76      0.92      0.07     10.12     69.3
gen_stream[0].u_stream   2,607     0.00      0.32      0.46      0.19      0.97      6.6
gen_stream[1].u_stream   2,763     0.00      0.29      0.46      0.19      0.95      6.5
gen_stream[3].u_stream   2,645     0.00      0.30      0.46      0.19      0.95      6.5
gen_stream[2].u_stream   2,737     0.00      0.23      0.46      0.18      0.87      6.0
u_frame                    926     0.00      0.15      0.22      0.01      0.38      2.6
3 other units               85     0.00      0.36      0.00      0.00      0.36      2.5
Own cells               15,925     8.37      2.41      2.99      0.82     14.59    100.0
======================  ======  =======  ========  ========  ========  ========  =======

=======================================  =======  ========  ============  ===================  ============  =================
SRAM                                     View mW  Adder mW  ce_in high %  ce_in toggles (M/s)  we_in high %  clk toggles (M/s)
=======================================  =======  ========  ============  ===================  ============  =================
u_store.gen_bank[0].u_bank.u_sram.u_ram     2.98       1.2          1.80                 38.2          0.60               2121
u_store.gen_bank[1].u_bank.u_sram.u_ram     2.99       1.2          1.79                 38.0          0.60               2121
=======================================  =======  ========  ============  ===================  ============  =================

The two hash banks take 8.37 mW with ce_in high in 1.8% of the cycles.
Unlike the lane, the hash partition clocks nearly every register in every
cycle. Its 4 clock gates cover 128 flops (32 in each stream), and 2,217 of
the 2,256 flops draw 0.5 uW or more. The flops (2.98 mW) and the clock tree
(2.41 mW) together come close to the two banks' view power. The shared row
(0.36 mW) holds the upper levels of the tree and six leaves whose registers
belong to more than one unit.

**psr_top (113.22 mW).** The top's power_mw is the sum of its own cells
(8.41 mW), four psr_lane copies at 22.554 mW each (90.22 mW) and one
psr_hash copy at 14.595 mW, as the power item's notes state. Its
macro_power_mw (104.81 mW) is the sum of the copies. The partition
instances show zero in the top's per-instance table, and the top has no
SRAM of its own, so all 18 SRAMs count inside the copies.

================  ======  ======  =======
Class             Cells   mW      Share %
================  ======  ======  =======
psr_lane copies        4   90.22     79.7
psr_hash copy          1   14.59     12.9
Clock tree           671    4.13      3.6
Clock gates           16    0.01      0.0
Flops              3,012    2.35      2.1
Other logic       11,942    1.91      1.7
Fill, decap, tap  71,043    0.00      0.0
Leakage           86,684    0.00      0.0
Total                     113.22    100.0
================  ======  ======  =======

==============================  ======  ========  ========  ========  ========  =======
Unit                            Cells   Clock mW  Flops mW  Logic mW  Total mW  Share %
==============================  ======  ========  ========  ========  ========  =======
u_composer                       7,155      1.50      0.73      1.09      3.32      2.9
shared                             822      1.64      0.00      0.24      1.89      1.7
g_stream[0..3].u_pin (4 units)   5,342      0.07      1.23      0.16      1.45      1.3
(psr_top module)                   594      0.33      0.22      0.38      0.93      0.8
u_status                           590      0.40      0.16      0.00      0.57      0.5
u_lane0..3, u_hash (5 units)       299      0.15      0.00      0.04      0.19      0.2
6 other units                      839      0.04      0.03      0.00      0.07      0.1
Own cells                       15,641      4.14      2.35      1.92      8.41      7.4
==============================  ======  ========  ========  ========  ========  =======

The copies carry 92.6% of the top's figure. Across the whole block the 18
SRAMs take 75.4 mW (53.8 mW of view power and 21.6 mW of adder), two thirds
of the total. Of the top's own 8.41 mW, the clock tree takes 4.13 mW and
the flops 2.35 mW, with 1,366 of 3,012 flops at 0.5 uW or more. The 880
pin stage registers of the four render streams run every cycle. Their
leaves are interleaved along the north edge like the pins, so most of their
clock tree lands in the shared row. The rows u_lane0 to u_lane3 and u_hash
hold the top's cells whose loads are mostly one partition's pins, chiefly
the last clock buffers before each partition.

The SRAM view charges 1.345 pJ of internal energy to its clock pin on every
rising and falling edge, with no condition on ce_in. In this view a clock
gate that stops an SRAM's clock therefore saves that whole energy. A real
SRAM whose clock energy depends on its enable would already save part of it
inside, so the same gate would save less there. The view exists only at
the typical corner and is an abstract, so every figure here that rests on
it is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out of every level.

Recovery (run s15)
------------------

Run s15 builds the commits of this record from the partitions' synthesis
to GDS at four threads a flow and signs off every level with
``signoff run --record``, level by level in the order of
``make signoff``, from one build folder. It is a trial, not a release run.
The fixes follow the table above, largest first.

**SRAM clocks.** Each SRAM's clock now passes through a clock gate of its
own inside psr_sram, enabled by the SRAM's chip enable (Specification,
Clocks and test). The gate is hung on the register tree where release 1.0
put each SRAM's clock buffer, so the SRAM still leads its registers by
about one stage. In the workload the SRAM clock pins toggle 78 million
times a second in a lane and 38 million in the hash partition, against
2,121 million with the free-running clock, and each SRAM's view power fell
from about 2.99 mW to 0.24 mW (lane) and 0.18 mW (hash partition). The
1.2 mW per SRAM that the limits add stays as it is.

**Registers clocked in every cycle.** The hash partition's input entries,
bank read data registers, compare slots and update queue entries now load
through clock gates of their own, 44 gates after the flow splits them to
48 registers each. The flops' share fell from 2.98 mW to 1.27 mW, and the
flops that draw 0.5 uW or more from 2,217 to 1,098, most of them the main
input entries that load on every beat of the workload. The top's render
pin stages stay ungated, because their gates' enables would come from the
render pins and miss the gating check at SS (design review, P1).

**Clock trees.** The lane's gated leaves and trunk now use BUFx6f (SLVT)
in the place of BUFx24, as run lane-tree-tree6f chose
(runs/partition_clock_tree.rst). The hash partition's tree takes the same
buffers with the lane's SLVT list, because with most of its registers
behind gates its LVT tree came to 218 ps.

.. list-table:: Power in the workload (TT), runs rel-1.0 and s15
   :header-rows: 1

   * - Class
     - psr_lane rel-1.0
     - psr_lane s15
     - psr_hash rel-1.0
     - psr_hash s15
   * - SRAM, view
     - 11.96 mW
     - 0.95 mW
     - 5.97 mW
     - 0.36 mW
   * - SRAM, limits' adder
     - 4.80 mW
     - 4.80 mW
     - 2.40 mW
     - 2.40 mW
   * - Clock tree
     - 3.11 mW (847 cells)
     - 1.85 mW (839 cells)
     - 2.41 mW (144 cells)
     - 1.02 mW (394 cells)
   * - Clock gates
     - 0.08 mW (100)
     - 0.08 mW (104)
     - 0.00 mW (4)
     - 0.03 mW (44)
   * - Flops
     - 1.57 mW
     - 1.58 mW
     - 2.98 mW
     - 1.27 mW
   * - Other logic
     - 0.95 mW
     - 0.94 mW
     - 0.76 mW
     - 0.73 mW
   * - Leakage
     - 0.10 mW
     - 0.08 mW
     - 0.07 mW
     - 0.08 mW
   * - Total (target)
     - 22.55 mW
     - 10.27 mW (12 mW)
     - 14.59 mW
     - 5.89 mW (9 mW)

Both partitions are at ``SIGNOFF PASS`` in run s15, with their goals met.
The lane's setup at SS is +31.7 ps and its hold at FF +9.5 ps (+22.6 and
+8.5 ps in rel-1.0), the hash partition's +41.1 and +10.8 ps (+42.5 and
+10.0 ps). The hash partition has 13,875 placed cells against 15,923,
because its gated groups lost their hold multiplexers, and the lane 21,187
against 20,471, most of the difference in hold cells of the new tree. The
lane's remaining power is mostly the limits' 4.8 mW for its SRAMs, the
decoder and index stage, whose gates are open in nearly every cycle of the
workload, and the beat buffer, which has no gate.

**The SRAM gate's delay.** The SRAM gate of run s15 is the wrapper's
ICGx2 (RVT), placed where release 1.0 put the SRAM's clock buffer. At FF
it took about 81 ps from its clock pin to the SRAM, where that buffer took
about 35 ps, so the SRAMs now trail their registers and their write data
took hold cells. The lane's hold cells rose from 559 to 1,176, and the hash
partition's from 223 to 593 after the tree. Runs lane-gate-b and
hash-gate-b repeated the tree stage with the gate sized to ICGx4 (SLVT) and
driven from three levels above the nearest register leaf: the SRAM clock
then came about 8 ps ahead of the registers' mean at FF, and the hold
repair placed 359 cells in the lane and 191 in the hash partition. The
flow does not take that setting yet, because it was not signed off with
the rest of run s15.

**The top.** No top of run s15 is signed off. The power item of run
top-s15-2, whose other misses are in runs/top_hold_buffers.rst, counts each
lane copy with its own run's 10.27 mW and the hash partition with 5.89 mW::

   note: each psr_lane counts with the 10.27 mW of its own run
   note: each psr_hash counts with the 5.891 mW of its own run
   fail top_own_power_mw: 8.4777 (at most 8.41)

The chip draws 55.45 mW in that run against 113.22 mW in run rel-1.0 and
the target of 70 mW. Of the top's own 8.48 mW, the clock tree takes
4.33 mW, the flops 2.33 mW and the other logic 1.81 mW, against 4.14, 2.35
and 1.92 mW in rel-1.0. The top's tree and registers were not changed, and
the committed top is again release 1.0's, so its own share is expected near
8.41 mW, but that is open until a top of the committed flow is signed off.

Run top-s16-c is the top of the committed flow (runs/top_routing.rst,
Release 1.1) on the partitions of run s15. Its sign-off passed the power
item and the top's own-power goal, and ``scripts/power_breakdown.py`` on
its sign-off folder gives::

   psr_top: 54.649 mW
   psr_hash copies       1   5.891     10.8
   psr_lane copies       4  41.081     75.2
   clock tree          543   3.440      6.3
   clock gates          16   0.010      0.0
   flops              3012   2.362      4.3
   other logic       10575   1.863      3.4
   own cells          14146    0.000     3.450     2.363     1.864     7.677     14.0

The chip draws 54.65 mW against 113.22 mW in run rel-1.0 (target 70 mW),
and the top's own cells 7.68 mW against 8.41 mW. The clock tree fell from
4.14 mW in rel-1.0 and 4.33 mW in top-s15-2 to 3.44 mW: the tree below the
taps is built of BUFx12f in the place of BUFx24, without dummy loads. The
flops and other logic stay near release 1.0's (2.35 and 1.92 mW). The top
is not yet signed off as a whole, for its cell goal and its flat timing
(README, Open).

Release run (run rel-1.1)
-------------------------

``make power-breakdown`` on the build of run rel-1.1 (``make signoff`` of
commit 5deee87 from an empty build, runs/make_signoff.rst) reads each
level's sign-off folder, and each level's rows add up to its power_mw
within 0.1%. Release 1.0's figures of the first section stand beside::

   psr_lane             cells   mW 1.1   mW 1.0
   SRAM, view               4    0.953   11.96
   SRAM, limits' adder      4    4.800    4.80
   clock tree             839    1.846    3.11
   clock gates            104    0.080    0.08
   flops                 4608    1.576    1.57
   other logic          15636    0.938    0.95
   leakage                       0.078    0.10
   total                        10.270   22.55

   psr_hash             cells   mW 1.1   mW 1.0
   SRAM, view               2    0.362    5.97
   SRAM, limits' adder      2    2.400    2.40
   clock tree             394    1.020    2.41
   clock gates             44    0.026    0.00
   flops                 2256    1.274    2.98
   other logic          11181    0.727    0.76
   leakage                       0.082    0.07
   total                         5.891   14.59

   psr_top              cells   mW 1.1   mW 1.0
   psr_hash copies          1    5.891
   psr_lane copies          4   41.081
   clock tree             530    3.430    4.14
   clock gates             16    0.010
   flops                 3012    2.373    2.35
   other logic          11079    1.869    1.92
   own cells            14637    7.685    8.41
   total                        54.657  113.2

The SRAM gates took the lane's SRAM view power from 11.96 to 0.95 mW and
the hash partition's from 5.97 to 0.36 mW; the limits' adder of 1.2 mW an
SRAM stays, since it is a fixed figure of the limits. The view charges its
clock pin's energy on every edge whatever the enable, so in this view a
gate that stops the SRAM's clock saves that energy in every idle cycle;
an SRAM whose clock energy depends on its enable would save part of it
inside, and the gate would then save less, so the SRAM figures are
estimates. The lane's tree fell from 3.11 to 1.85 mW, and the hash
partition's flops, behind the clock gates of their register groups, draw
1.27 mW. Each target of release 1.1 on power is met in this run: the chip
54.66 mW (at most 70 mW), psr_lane 10.27 mW (at most 12 mW), psr_hash
5.89 mW (at most 9 mW) and the top's own cells 7.68 mW (no higher than
8.41 mW).

Next cut of release 1.1 (run rel-1.1b)
--------------------------------------

``make power-breakdown`` on the build of run rel-1.1b (``make signoff`` of
commit ca74869, whose top is mapped by ABC's area script; the partitions
are those of run rel-1.1, with the same rows as above) reads the top's
sign-off folder of that run, whose figures stand although its record item
failed (runs/make_signoff.rst, Release 1.1, next cut)::

   psr_top              cells  mW rel-1.1b  mW rel-1.1
   psr_hash copies          1    5.891       5.891
   psr_lane copies          4   41.081      41.081
   clock tree             496    3.368       3.430
   clock gates             16    0.010       0.010
   flops                 3012    2.360       2.373
   other logic          10019    1.803       1.869
   own cells            13543    7.543       7.685
   total                        54.515      54.657

The area script took 1,060 cells of other logic out of the top and
0.066 mW with them; the tree, 34 buffers fewer, drew 0.062 mW less.
