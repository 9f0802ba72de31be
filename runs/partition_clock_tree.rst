Clock tree of the partitions
============================

The tree of each partition was built by ``make cts-psr_lane`` and ``make
cts-psr_hash`` from the placed database, with four threads. Hold is repaired
at the fast corner and setup at the slow corner in the same session, with
both corners loaded and a hold margin of 12 ps. Every figure below comes
from placement parasitics, and every insertion delay is the mean register
clock arrival at the slow corner, counted from the tree's first buffer.

Cause
-----

The stock tree of the lane reached its registers about 250 ps after the
clock pin and took 4,230 hold buffers, a fifth of the lane's cells. The hold
endpoints before repair showed two causes. Of the 2,511 endpoints below the
margin, 2,315 were scan inputs (SI): the chains had been stitched by
location before the tree existed, so most neighbours in a chain hung on
different leaves, and each shift path saw the on-chip variation of the whole
tree. The SRAMs, hung on the nearest register leaf, came out up to 90 ps
later than the registers, because the 25 fF clock pin slows that leaf, and
their write data then needed about 50 ps of hold buffering on every bit.

The lane's latency comes from its clock gates. The tree builder puts the 32
gates on a tree of their own and balances every other branch to the
slowest gated one. A gate with 1,262 registers needed three levels below it.
Splitting the gates to 160 registers changed nothing, because the gated
branches were then balanced to the root's depth. Splitting them to 48
registers saved 30 ps, and SLVT clock buffers saved the rest.

Fix
---

The tree stage now runs these steps around the tree builder:

* Before the tree, clock gates with more than 48 registers are split into
  clones that share the enable, and the registers are shared out by
  location. The lane's 32 gates became 100.
* Before the tree, the SRAM clock pins are taken off clk. Afterwards each
  SRAM gets a buffer of its own beside its pin, driven two levels above the
  nearest ungated register leaf, so it leads the registers by about one
  buffer. That covers most of its hold time, and its read paths have
  hundreds of ps to spare.
* The scan chains keep their flops, but the flops of one clock leaf now
  follow each other. The order as stitched stays in ``scan_chains.txt`` and
  the new one is written to ``scan_chains_clock.txt``.
* Leaf clusters take up to 25 registers within 20 um (see the routing
  record for why not more), and the lane's tree uses SLVT buffers.
* A tree more than 15 ps short of 200 ps is padded at its root. Neither
  partition needed it in the final run.

Before and after
----------------

.. list-table:: psr_lane
   :header-rows: 1

   * - Run
     - Insertion delay (ps)
     - Hold buffers
     - Setup WNS at SS (ps)
   * - Stock tree, SRAMs on a register leaf
     - about 250
     - 4,230
     - +0.4
   * - Gates split to 48 registers
     - 231
     - 4,339, repair stopped (RSZ-0060)
     - -7.5
   * - and chains ordered by leaf
     - 231
     - 2,770
     - +8.1
   * - and SRAMs on their own buffer at leaf level
     - 231
     - 2,302
     - +14.6
   * - and that buffer two levels up
     - 232
     - 723
     - +12.4
   * - and leaf clusters of 50
     - 231
     - 532
     - +14.6
   * - and SLVT clock buffers
     - 202
     - 436
     - +11.6
   * - with leaf clusters of 25 in 20 um (final)
     - 202
     - 507
     - +17.9

.. list-table:: psr_hash
   :header-rows: 1

   * - Run
     - Insertion delay (ps)
     - Hold buffers
     - Setup WNS at SS (ps)
   * - Stock tree, SRAMs on a register leaf
     - 196
     - 663
     - +21.4
   * - Leaf clusters of 50
     - 200
     - 444
     - +25.2
   * - Leaf clusters of 25 in 20 um (final)
     - 191
     - 228
     - +32.1

The hold WNS at the fast corner was 12 ps after every repair that
finished. The setup WNS of the row with the stopped repair comes from the
scan enable, whose setup the flow constraints no longer time (see
Constraints, below).

The lines of the final tree stage::

   psr_lane: Insertion delay from the first buffer at the slow corner: 202.2 ps
   psr_lane: [INFO RSZ-0032] Inserted 507 hold buffers.
   psr_lane: After the tree, slow corner: setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 22.0 ps, TNS 0.0 ps
   psr_lane: After the tree, fast corner: setup WNS 207.8 ps, TNS 0.0 ps, hold WNS 11.9 ps, TNS 0.0 ps
   psr_hash: Insertion delay from the first buffer at the slow corner: 191.1 ps
   psr_hash: [INFO RSZ-0032] Inserted 228 hold buffers.
   psr_hash: After the tree, slow corner: setup WNS 32.1 ps, TNS 0.0 ps, hold WNS 19.3 ps, TNS 0.0 ps
   psr_hash: After the tree, fast corner: setup WNS 201.2 ps, TNS 0.0 ps, hold WNS 12.2 ps, TNS 0.0 ps

The first scan order rewired the end of a chain wrongly. Where the last
flop drove scan_out through a buffer that also fed logic, that buffer's
input was moved to the new last flop, and sign-off's equivalence check
found 45 registers and 82 SRAM inputs of the hash partition changed. The
walk back from scan_out now stops at the first net that feeds anything
else, and only the chain's own load moves. Equivalence then passed.

Constraints
-----------

The flow constraints of both partitions no longer time the setup of
scan_en and test_mode. In functional mode both are held, and in shift mode
they change at the tester's 10 ns period. Their hold is still timed. Before
this, the scan enable's tree to 4,609 flops set the lane's worst setup path.

Not checked
-----------

The insertion delay here is an estimate from placement. The routed figures
are in the sign-off record. The rows of each table come from more than one
placement of the same netlist, because the flow constraints and the SRAM
positions changed between them (see the routing record), so they compare
trees rather than identical designs.

Tree power (release 1.1)
------------------------

In sign-off's power item of run rel-1.0 the lane's tree draws 3.11 mW, twice
its flops. Runs lane-tree-* repeat the lane's tree stage on the placed
database of run rel-1.0 with four threads, each with one change to the
tree builder's arguments, and measure the tree as sign-off does: typical
corner, placement parasitics, and the workload's activity from run
rel-1.0, each new tree cell taking the activity of its gate or of clk. Run
lane-tree-base reproduces rel-1.0's tree exactly (the same database
checksum) and reads 3.29 mW, against 3.26 mW on the routed layout.

The tree of run lane-tree-base splits as follows:

=====================================  =====  ====
Part                                   Cells  mW
=====================================  =====  ====
Gated leaf buffers (BUFx24, SLVT)        400  1.27
Gated root buffers (BUFx24, SLVT)        100  0.34
Ungated trunk above the 100 gates         34  0.97
Ungated register leaves                   14  0.45
SRAM clock buffers                         4  0.13
Dummy loads                              295  0.06
Clock gates                              100  0.08
=====================================  =====  ====

The tree builder cuts every gated net into leaves of at most 15 registers
below one root buffer (CTS-0032), whatever the cluster size, so each gate
of 48 registers costs one root and four leaves, all of the buffer list's
largest size. Three quarters of a BUFx24's power is its own internal
energy, and a gated leaf drives about 12 registers (about 10 fF). The
sink clustering buffer and the tree buffer set those cells, and a small
capacitance derate lets the builder use them.

.. list-table:: psr_lane tree variants (placement parasitics)
   :header-rows: 1

   * - Run
     - Change
     - Tree mW
     - Insertion at SS (ps)
     - Port skew SS (ps)
     - Hold buffers
     - Setup SS / hold FF (ps)
   * - lane-tree-base
     - none (rel-1.0)
     - 3.29
     - 204.4
     - 11.5
     - 476
     - +16.9 / +11.9
   * - lane-tree-derate03
     - sink buffer capacitance derate 0.03
     - 2.83
     - 195.3
     - 19.2
     - 475
     - +18.1 / +12.0
   * - lane-tree-tree6f
     - as derate03, BUFx6f (SLVT) as sink clustering and tree buffer
     - 2.07
     - 198.1
     - 18.5
     - 357
     - +20.5 / +12.0
   * - lane-tree-root6f
     - as derate03, BUFx6f as sink clustering and root buffer
     - 1.58
     - 188.1
     - 28.1
     - 429
     - +22.6 / +11.8
   * - lane-tree-lvt6f
     - the whole tree in LVT
     - 1.80
     - 214.8
     - 27.4
     - 622
     - +10.7 / +11.7

The flow takes the lane-tree-tree6f settings (PSR_CLOCK_TREE_BUFFER). Run
lane-tree-root6f saves more, but it leaves the tree 12 ps short of 200 ps
before routing, and the routed lane of run rel-1.0 came out 6.6 ps below
its placement estimate, so the routed tree could fall outside the 15 ps
tolerance, where a root pad would add about 34 ps. LVT buffers saved
little more and cost 20 to 27 ps of delay and more hold buffers. Port skew
is the spread of the 28 port registers from their mean, measured by the
runs' own script, and the clock-pin slew stayed at 37.8 ps or less at TT.

The hash partition's clocks now run mostly through clock gates too (see
the power record). With its default LVT buffers, the tree of run hash-tree-0
came to 218 ps at SS, 18 ps above the target, so the hash partition takes
the lane's SLVT buffer list (run hash-tree-1, 190 ps) and the same BUFx6f
tree buffer, which gives 178 ps before one root pad brings it to 213 ps
(run hash-tree-2). The pad leaves room for the few ps that routing took
off the lane's tree.
