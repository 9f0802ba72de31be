# Caruaru-PSR

Caruaru-PSR is the four-lane panel self-refresh frame-difference encoder of
a smartwatch SoC's always-on display engine. It keeps the compressed frame
of a 360x360 AMOLED panel while the display engine and DRAM sleep: four tile
renderers send 8x8 RGB888 tiles, a hash partition detects the changed tiles
by CRC-32, four lane partitions encode them into 64-bit block codes in SRAM,
and the top composes the DSI scanout stream and holds the register ring.
The block is built in ASAP7 at 943 ps (1.06 GHz) with 18 SRAMs in two
hardened partitions, psr_lane (placed four times) and psr_hash, under
psr_top.

![routed psr_top](runs/psr_top_route.png)

**Release 1.0 is signed off at every level.** Release 1.0 is the design of
commit ded4829. One `make signoff` on a clean clone of that commit, from an
empty build and not restarted (run rel-1.0, 4 h 46 min,
runs/make_signoff.rst), built psr_lane, psr_hash and psr_top of both
revisions to GDS, the base and the ECO revision with ECO a (lane arbiter)
and ECO b (forced refresh). Each of the six levels is at `SIGNOFF PASS` in
that run and again under `signoff run --release`. One of the project's own
targets is missed after three attempts: the top's clock reaches the
partition pins within 33.8 ps of due (34.0 ps in the ECO revision)
against 25 ps. That is a listed miss (signoff/pending and Open), not a
sign-off verdict; the run ends with 3 of its 36 steps failed, all for it.
Every figure below comes from run rel-1.0 unless a row names another run.

**RTL freeze.** The RTL is frozen at commit 2ae3af2. The outlines of every
level are fixed in the specification (Floorplan). From that commit on, CI
also runs coverage, and an RTL change needs a reason from a report, a
review or a failing test.

## Release 1.1 in progress (runs s15, top-s16-c, s18 and s19)

The main branch holds the changes for release 1.1, which recovers power
and the top's area with the same function, ports, pin files, outlines,
SRAMs, clocks, modes and port budgets (runs/power_recovery.rst). They are
not released yet: release 1.1 is one `make signoff` from an empty build of
its commit, and that run has not been made. Trial run s15 built the
partitions and top-s16-c the top from one build at four threads a flow, in
the order of `make signoff`, and each level was signed off with
`signoff run --record`. Their figures stand beside release 1.0's:

| Level | `signoff run` in the trial | Power in the workload, 1.0 and trial (target) | Setup at SS, hold at FF, 1.0 and trial | Static IR drop, 1.0 and trial | Placed cells, 1.0 and trial | Clock latency, skew, port skew in the trial |
|---|---|---|---|---|---|---|
| psr_lane (run s15) | `SIGNOFF PASS`, 29 passed | 22.55, 10.27 mW (12 mW) | +22.6 / +8.5, +31.7 / +9.5 ps | 0.91%, 0.64% | 20,471, 21,187 | 216.0, 37.0, 22.6 ps |
| psr_lane, ECO a (lane-eco-a-s15) | `SIGNOFF PASS`, 29 passed | 22.5, 10.26 mW (12 mW) | +24.9 / +8.2, +32.0 / +9.6 ps | 0.91%, 0.63% | 20,432, 21,145 | 216.4, 37.3, 22.8 ps |
| psr_hash (run s15) | `SIGNOFF PASS`, 29 passed | 14.59, 5.89 mW (9 mW) | +42.5 / +10.0, +41.1 / +10.8 ps | 0.68%, 0.54% | 15,923, 13,875 | 208.2, 25.1, 11.7 ps |
| psr_hash, ECO b (hash-eco-b-s15-2) | `SIGNOFF PASS`, 29 passed | 14.6, 5.89 mW (9 mW) | +42.4 / +10.0, +40.4 / +10.1 ps | 0.68%, 0.54% | 15,924, 13,876 | 208.5, 25.3, 12.3 ps |
| psr_top (top-s16-c) | `SIGNOFF FAIL`: levels (the partitions' runs predated an RTL change, since undone; both were signed off again, PASS), and the cell goal, listed | 113.2, 54.65 mW (70 mW); own cells 8.41, 7.68 mW (8.41 mW) | +15.4 / +3.3, +12.7 / +1.9 ps | 1.64%, 1.56% | 15,641, 14,146 (14,000) | 613.5, 73.8, 44.2 ps |
| psr_top, ECO a and b (top-s16-c-eco) | `SIGNOFF FAIL`: setup -3.4 ps at SS (7 endpoints, the reset's fanout into stream 0's pin stage), one slew pin (eco_refresh_39/C, 0.43 ns against 0.32 ns), and the cell goal, listed | 113.2, 54.62 mW (70 mW); own cells 7.69 mW | +14.8 / +3.4, -3.4 / +4.3 ps | 1.64%, 1.56% | 15,698, 14,212 (14,000) | 613.5, 73.8, 44.2 ps |

Both partitions and both partition ECOs were signed off again on the same
layouts, each `SIGNOFF PASS` with the figures above. The scan flush of
top-s16-c (scripts/scan_flush.py, the command of
`make scan-flush-psr_top`, run without make's stages) shifts all 22
chains (23,696 flops) from the top pins.
Flat timing of top-s16-c fails (see Open): setup at SS misses by
108.8 ps on ten paths into u_lane3, where the top's timing on the views
passes.

**Run s18**, one `make signoff` on a clean clone of commit 65a68a3 from an
empty build (5 h 31 min, runs/make_signoff.rst, Trial of release 1.1),
built both revisions of every level. Both partitions and both partition
ECOs are at `SIGNOFF PASS` with the figures of run s15 above. Flat timing
now passes on both revisions (func setup +14.7 ps at SS and hold +6.7 ps
at FF on the base, +10.5 ps and +6.7 ps on the ECO revision), since the
partitions' views hold their input constraints as tables over the pin's
slew with the partitions' derates (runs/partition_views.rst). The top
(14,511 placed cells, 54.71 mW, own cells 7.73 mW, setup +13.6 ps, hold
+3.5 ps, IR drop 1.62%) and its ECO revision (14,573 cells, 54.67 mW,
setup +10.5 ps) are at `SIGNOFF FAIL` on sign-off's port skew at SS,
51.3 ps and 54.0 ps against 47.15 ps, from the extra buffer stage of a
split clock leaf that holds port registers (see Open), with the cell goal
open and listed. The ECO revision also failed frozen on a list of cells
moved by the legalizer that named an older run's cells; the list now
names this run's, and frozen passes with it on this run's ECO revision.

**Run s19**, `make signoff` of commit b04cde5 resumed on run s18's build
(the partitions' stage inputs were unchanged, so only the top, its ECO
revision, the sign-offs and the own checks ran again; runs/make_signoff.rst,
Trial of release 1.1 on run s18's partitions), closes the port skew: the
tree stage now moves the far part of a long clock leaf onto a copy of the
leaf's driver instead of a stage below it, and sign-off's port skew reads
39.1 ps at SS (51.3 ps in run s18). Every sign-off item of the top and
its ECO revision passes but two: goals, open on the listed cell target
(14,637 and 14,684 placed cells), and record, whose figures were still
those of top-s16-c and have been renewed from this run. Top: setup
+15.5 ps at SS, hold +3.2 ps at FF, IR drop 1.50%, 54.66 mW for the chip
and 7.68 mW for the top's own cells; ECO revision: setup +16.0 ps, hold
+3.2 ps, frozen with only the two changes' cells listed, since the repair
rounds now keep every base cell in place. Flat timing passes (+17.1 ps
setup at SS, +4.9 ps hold at FF). The router stopped with GRT-0183 in the
repair of the stock global route step (a fault of its incremental maze
with resistance-aware layers); the route stage now routes again without
resistance-aware assignment where that happens, as it did here
(runs/top_routing.rst). The lane's flow and its ECO now run at eight
threads: in run lane8-s19 they gave byte-identical layouts in about half
the time.

The changes, each with its figures before and after in its run record:

* Each SRAM's clock passes through a clock gate of its own, enabled by the
  SRAM's chip enable (Specification, Clocks and test). The SRAM view
  charges its clock pin's energy on every edge whatever the enable, so in
  this view the gate saves all of it in idle cycles. An SRAM whose clock
  energy depends on its enable would save part of it inside, and the gate
  would then save less, so these figures are estimates.
* The hash partition gates its input entries, read data registers,
  compare slots and update queue entries.
* The partitions' clock trees use BUFx6f (SLVT) for gated leaves and trunk
  (runs/partition_clock_tree.rst).
* The partitions' and the top's hold repair may use the kit's delay cell
  HB4xp67. The top repairs hold only once its tree is built, orders its
  scan chains by clock leaf, and builds its tree below the taps from
  BUFx12f without dummy loads (runs/top_hold_buffers.rst).
* The top splits clock leaves that span more than 50 um, keeps 30 ps of
  setup margin after the tree, routes with resistance-aware layer
  assignment, and its routed ECO's timing round splits wires whose loads
  exceed the slew limit (runs/top_routing.rst, Release 1.1).
* Layout pictures are written under build/, and `make pictures` takes
  them into runs/, so a build leaves the checkout clean.

Release 1.0 stays buildable from its commit: check out ded4829 in a clean
clone, link build/ to an empty folder and run `make signoff`.

## Release 1.0

| Figure | psr_lane | psr_lane, ECO a | psr_hash | psr_hash, ECO b | psr_top | psr_top, ECO a and b |
|---|---|---|---|---|---|---|
| `signoff run` | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 32 passed | `SIGNOFF PASS`, 32 passed |
| `signoff run --release` | pass | pass | pass | pass | pass | pass |
| Setup at SS, hold at FF | +22.6 / +8.5 ps | +24.9 / +8.2 ps | +42.5 / +10.0 ps | +42.4 / +10.0 ps | +15.4 / +3.3 ps | +14.8 / +3.4 ps |
| Static IR drop | 0.91% | 0.91% | 0.68% | 0.68% | 1.64% | 1.64% |
| Power in the workload | 22.6 mW | 22.5 mW | 14.6 mW | 14.6 mW | 113.2 mW | 113.2 mW |
| Placed cells | 20,471 | 20,432 | 15,923 | 15,924 | 15,641 | 15,698 |
| Clock latency, skew, port skew | 221.7, 32.5, 21.3 ps | 222.2, 32.4, 21.2 ps | 222.4, 53.4, 32.7 ps | 222.6, 53.3, 32.7 ps | 606.4, 57.6, 31.3 ps | 606.4, 57.6, 31.3 ps |
| DRC, LVS | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass |
| Mutants caught (all, control) | 100%, 95% | 100%, 95% | 93.3%, 95% | 93.3%, 95% | 90.0%, 95% | 90.0%, 95% |
| Lines, branches covered | 99.0%, 98.7% | 99.5%, 99.3% | 100%, 100% | 100%, 100% | 99.4%, 99.0% | 99.6%, 99.3% |
| Equivalence (registers proved) | 4,608 of 4,608 | 4,601 of 4,601 | 2,256 of 2,256 | 2,257 of 2,257, on a mixed reference (see Open) | 3,012 of 3,012 | 3,021 of 3,021 |
| Cells added, removed, resized, moved | no ECO | 1, 40, 0, 0 | no ECO | 1, 0, 0, 0 | no ECO | 67, 10, 19, 8 |
| Nets rerouted | no ECO | 528 | no ECO | 60 | no ECO | 190 |
| Scan flush (make scan-flush-LEVEL, make eco-scan-flush-LEVEL) | 4 chains, 4,608 flops | 4 chains, 4,601 flops | 4 chains, 2,256 flops | 4 chains, 2,257 flops | 22 chains, 23,696 flops from the top pins | 22 chains, 23,678 flops from the top pins |
| Own targets (make check-targets-LEVEL, make eco-check-targets-LEVEL) | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 3 of 4, clock pins within 33.8 ps of due (target 25 ps) | 3 of 4, clock pins within 34.0 ps of due (target 25 ps) |

The ECO configurations run from the patched tree that `make eco-sources`
writes into the build folder, where the locked limits are not found, so
their lock item reads "not applicable". `signoff run --only lock` on each
ECO configuration in the checkout passes. Flat timing and the four-state
simulation pass on both revisions (func setup +15.4 ps at SS and hold
+5.1 ps at FF in the base, +14.8 ps and +5.0 ps in the ECO revision).
`make handoff` on the same build assembled every view of both revisions,
each level's folder complete with its SHA-256 sums (see Hand-off).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Frame with concurrent scanout | at most 8,200 cycles | 8,120 cycles, 90 scanout lines in the frame | bench run workload |
| Scanout | one beat per cycle | no pause inside a line in any run | bench, all runs |
| Decision bound | 8 cycles after the last beat | held on every tile of every run (assertion in psr_top) | bench, all runs |
| Bench, RTL and gate level | BENCH PASS on every run | 7 of 7 runs on every level; gatesim passes on every level | rel-1.0 |
| Mutants and coverage | sign-off's bars, 90% of lines and branches | pass on every level; 99.4% of lines and 99.0% of branches at the top | rel-1.0 |
| Setup and hold, each level alone (SS, TT, FF, both modes) | no miss | psr_lane +22.6 / +8.5 ps, psr_hash +42.5 / +10.0 ps, psr_top +15.4 / +3.3 ps | rel-1.0 |
| Flat timing of the whole chip | no miss | func setup +15.4 ps (SS), hold +5.1 ps (FF); shift hold +5.1 ps (FF) | `make flat-timing`, rel-1.0 |
| Static IR drop | 1% per partition, 2% top | psr_lane 0.91%, psr_hash 0.68%, psr_top 1.64% | rel-1.0 |
| Lane and hash utilization | 48%, 46% | 47.7%, 45.9% after placement | `make check-targets-LEVEL`, rel-1.0 |
| Top channels | at most 12 um, 2:1 die | widest 11.9 um, 0 of 16 channels over, 399.6 x 199.8 um | `make check-targets-psr_top`, rel-1.0 |
| SLVT share | at most 28% per level | psr_lane 8.7%, psr_hash 23.4%, psr_top 0% | `make check-targets-LEVEL`, rel-1.0 |
| Placed pin order | the pin files | every level matches | `make check-targets-LEVEL`, rel-1.0 |
| Partition insertion delay | about 200 ps | 197.8 ps (lane), 190.5 ps (hash partition) at SS | `make check-targets-LEVEL`, rel-1.0 |
| Top clock | partition pins early by the partition's insertion delay | register skew at most 57.6 ps (limit 80 ps, every corner); pins within 33.8 ps of due (limit 25 ps): missed after three attempts, see Open | `make check-targets-psr_top`, rel-1.0 |
| Scan chains | every chain of the final netlists shifts | 22 chains, 23,696 flops, from the top pins | `make scan-flush-psr_top`, rel-1.0 |
| Known outputs after reset | no unknown control output | both reset orders pass | `make xcheck`, rel-1.0 |
| Top cells of its own | about 10,000 | 15,641 placed (10,219 logic cells), 2,278 of them hold buffers (see Open) | rel-1.0 |
| Whole chip | about 116,000 placed cells, 18 SRAMs | 113,448 placed cells (95,501 logic cells), 18 SRAMs, 113.2 mW in the workload | rel-1.0 |

## ECO revision

Each ECO is a make stage on a copy of the routed base database, with its
own reroute, extraction and timing repair (runs/eco_psr_lane.rst,
runs/eco_psr_hash.rst, runs/eco_psr_top.rst). Macros, power grid, clock
tree and pins stay frozen, as signoff/LEVEL_eco.toml holds them. Run
rel-1.0 built the ECO revision of every level within the same
`make signoff` as the base, with the same slack, cell and ECO figures as
the levels' own ECO runs (lane-eco-a-6, hash-eco-b-2, top-eco-ab-4). The
table under Release 1.0 gives its figures beside the base's. Flat timing
of the ECO revision (`make eco-flat-timing`) meets setup and hold in both
modes at both corners (func setup +14.8 ps at SS, hold +5.0 ps at FF),
and the four-state simulation of the patched RTL (`make eco-xcheck`)
passes in both reset orders.

## Open

- **Release 1.1 is not released.** No `make signoff` of its commit has run,
  so every 1.1 figure above comes from trial runs.
- **Port skew of the 1.1 top** was 51.3 ps at SS against 47.15 ps in run
  s18, from a buffer stage below a split clock leaf that holds port
  registers; with the far part on a copy of the leaf's driver it passes at
  39.1 ps in run s19 (runs/top_routing.rst).
- **The router's GRT-0183.** In run s19 the stock global route step's
  repair stopped with GRT-0183 (heap underflow during 3D maze routing) on
  a scan net across u_lane1, with resistance-aware layer assignment; the
  route stage then routed again without it. That route put the top's
  registers 15.9 ps later at SS than run s18's, and the partition pins
  within 60.6 ps of due in the own clock check (below). A route that does
  not stop keeps resistance-aware assignment.
- **Flat timing of the 1.1 top** passes in runs s18 and s19 (see above). Runs
  top-s16-c (-108.8 ps) and top-s17-f (-10.6 ps) had missed setup at SS on
  lane inputs, because the views held scalar input constraints taken at
  the partition's own driver, and then without the partitions' derates
  (runs/top_routing.rst, runs/partition_views.rst).
- **Top cell target** (signoff/pending, psr_top:goals:placed_cells):
  14,637 placed cells in run s19, 14,511 in run s18 and 14,146 in
  top-s16-c against 14,000 (15,641 in release 1.0); 14,684 in the ECO
  revision of run s19.
  Three attempts missed it: the delay cells alone (top-s15-2, 14,688),
  with the hold repair at placement dropped and the chains ordered by
  leaf (top-s16-c), and top-s16-d, which reached 13,895 with chains by
  distance and port buffers on the inputs only but failed sign-off's
  port_buffers item on five scan_out ports and its port skew (56.9 ps
  against 47.15 ps). runs/top_hold_buffers.rst gives what limits each
  class.
- **ECO revision of the 1.1 trial top.** Run top-s16-c-eco missed setup
  by 3.4 ps at SS and kept one slew pin, and run top-s17-f-eco kept two
  slew pins; the routed timing stage now ends with a threshold-voltage
  swap, and its slew splits sit in the channels (runs/top_routing.rst). In
  run s18 the ECO revision passed setup (+10.5 ps), hold, electrical,
  equivalence, DRC and LVS, and failed the port skew of its base and a
  frozen list of moved cells that named another run's; in run s19 every
  item passes but the listed cell target and the record, since renewed
  (runs/make_signoff.rst, runs/eco_psr_top.rst).
- **The top's own power** is 7.68 mW in run s19 (7.73 mW in run s18)
  against 8.41 mW in release 1.0, so that goal is met; the chip draws
  54.66 mW (54.71 mW in run s18; target
  70 mW).
- **Hash partition utilization** (own target, listed in signoff/pending as
  psr_hash_utilization). With the release 1.0 outline kept, the gated hash
  partition fills 41.0% of its free core at placement against 46% within
  2 points, because its clock gates took the hold multiplexers out of about
  1,100 flops. No logic is added to reach a size.
- **SRAM gate delay.** The SRAM gate (ICGx2, RVT) took about 81 ps at FF
  where the buffer it replaced took about 35 ps, so the SRAMs now lag
  their registers and their inputs took hold cells: 1,176 in the lane
  against 559 in release 1.0, and 593 in the hash partition against 223
  (tree stage). At the tree stage of runs lane-gate-b and hash-gate-b, an
  ICGx4 (SLVT) driven from three levels above the nearest register leaf
  needed 359 and 191. That setting is not in the flow yet, because no
  full run of it was signed off with the rest of run s15.

- **Timing views at the top.** A partition's view holds one delay an
  arc, close to its latest path, so the top derates the views' arcs early
  by 0.86. `make view-arcs` reads a single-register output at 0.864 of its
  arc or more, but an output behind several registers can be earlier still
  (a lane's rd_ready at 0.71 at SS). Flat timing, which now reads one
  stitched SPEF with both wires of every boundary net, judges those paths,
  and every one meets it in run rel-1.0.
- **Top clock against the partitions** (target of the clock check, not a
  sign-off item). The taps and the partition pins are balanced at FF and
  SS together, and the top's register skew is at most 57.6 ps (run 19;
  93.4 ps in run 17). The partition pins come within 33.8 ps of due
  (u_lane2, late at FF) against the check's 25 ps. Three attempts missed
  it: balance at both corners (run 18, 31.5 ps), the nearest branch
  repeater for each pin (run 19, 33.8 ps), and the recorded mean register
  arrival with a choice of three feeds (run 20, 35.3 ps, reverted). A pad
  buffer's delay doubles from FF to SS, the partitions' own trees grow by
  1.45 times, and whole pads cannot put a far pin within 25 ps at both
  corners; runs/top_routing.rst gives the figures. Sign-off's port skew
  (31.3 ps against 47.15 ps) and flat timing across every boundary pass.
  `make test-check-targets` therefore fails its good-input case for the
  top's clock, while every bad input fails as it should (19 of 20). Both
  stand in signoff/pending (psr_top_clock_pins, test_check_targets_good).
  With the ECO top's same miss (psr_top_eco_clock_pins), they are the
  three failed steps of run rel-1.0. In run top-s16-c the pins come within
  47.3 ps of due (u_lane3, early at SS), and sign-off's port skew reads
  44.2 ps against 47.15 ps.
- **Top size.** The top has 15,641 standard cells against a plan of about
  10,000, 2,278 of them hold buffers (2,002 after the tree, 21 after
  global route, 255 in the ECO's timing round), besides the pin stage and
  the composer's answer queues. `make hold-classes` sorts them: 1,204 on
  the render inputs, whose hold budget is zero from the registers' mean
  arrival, 527 on scan hops within one clock leaf and 415 on the lanes'
  read data. No class has a cause that the tree, the scan order or the
  placement removes, and a lower hold margin after the tree saved 4 to 7%
  of them for up to 34 ps of setup and 2.9 ps of hold
  (runs/top_hold_buffers.rst). In release 1.1's trial (top-s16-c) the
  delay cells, no hold repair at placement and chains by clock leaf bring
  the hold cells to 912 and the top to 14,146 cells.
- **Shift length.** The top's clk chain holds 2,900 flops, against 1,153 at
  most in a partition, so it sets the shift length.
- **Surviving mutants.** With the extended credits and malformed runs,
  sign-off in run rel-1.0 catches 30 of 30 mutants at psr_lane, 28 of 30
  at psr_hash and 27 of 30 at psr_top, and 19 of 20 in control at each
  level, above sign-off's bars, in both revisions. The meetings of a
  commit with a waiting line's first read in the credits run, and the
  skipped indices after pauses of one and two cycles in the malformed run,
  catch three mutants that survived run rel-3. The eight survivors change
  nothing that the interface defines at the ports, as the verification
  guide explains under Surviving mutants: the scanout decoder's clock gate
  held open, the order of compare reads at a hash bank (three draws), a
  compare read for a tile whose index fails its check, a bit of the commit
  queue's word_done feeding the commit request, the reset term of the
  status hold registers' clear and the CRC engine's reset load. Line and
  branch coverage at the top is 99.4% and 99.0% in run rel-1.0, as in
  run rel-3 before the extended runs. The branches left are the reset
  synchronizers' test-mode bypass, a display_on rise while a line is
  active in the composer, one arm of the commit queue's word_done and the
  condition of the index stage's own pending-slot check.
- **Compare reads under a flood of short tiles.** A cycle model of one hash
  bank's arbitration shows that two streams sending 2-beat malformed tiles
  a cycle apart can hold off a third stream's compare read for as long as
  they go on. That tile is then reported changed, which the specification
  allows, but the reads are not taken in turn then. It was seen in the
  model only, not at the ports, and the RTL is frozen.
- **ECO revision.** ECO a and b are specified (Specification and Interface,
  ECO revision, reviewed in the design review's ECO table), and their RTL
  and bench changes stand as patches in eco/a and eco/b. Every ECO bench
  run fails on the base RTL (Verification, ECO revision). Run rel-1.0
  built and signed off both revisions in one `make signoff`. The hash partition's equivalence
  reference is the base synthesis with the cones of its two changed
  registers taken from the patched RTL's synthesis, because against the
  plain resynthesis of the patched RTL 128 CRC registers stay undecided
  (ABC maps the CRC engines' XOR trees differently after any RTL change).
  The rtl check compares the ECO netlist with the patched RTL itself, with
  127 CRC compare points resting on random runs as in the base
  (runs/eco_psr_hash.rst). In the lane, the detailed router reworked the
  M6 wires of 27 untouched nets, 13 of them clock nets below the tree's
  buffers; the tree's cells, places and sinks are kept, and the frozen
  table lists these nets with that reason (runs/eco_psr_lane.rst). The
  ECO top's clock reaches the partition pins within 34.0 ps of due
  against 25 ps, as in the base (signoff/pending, psr_top_eco_clock_pins).
- Every figure that passes through an SRAM rests on its typical-only view,
  derated by 10%, and is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, integration notes, hand-off, design review, verification plan, ECO sites |
| rtl/ | SystemVerilog, one module per file |
| model/ | Python reference model and the generator of tests/cases/ |
| tb/ | Self-checking top-level testbench, the four-state bench and its models, scan flush models |
| constraints/ | SDC of every level by mode (func, shift) |
| flow/ | OpenROAD-flow-scripts configuration, floorplan, power grid and hook scripts of every level |
| scripts/ | Checks of the project's own, the sign-off driver and the CI steps |
| signoff/ | Sign-off configurations, the locked limits and the pending list |
| eco/ | Patches of the ECO revisions, one folder for each ECO |
| runs/ | Runs table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python
module and Python 3. Only a `SIGNOFF PASS` from `signoff run` counts as
signed off. Where the command cannot judge an item of this design, the
pending row says so with a reason that starts with `tool:`.

## Use

The test command, which CI runs, is:

    make ci

It checks the model, rebuilds the bench's vectors, runs
`signoff run --only lock,design,bench` and the mutants on every level and
coverage on psr_top, runs the four-state check and its fault, takes psr_lane
through global placement with the flow's own checks, holds the placed
partitions to their floorplan and scan targets, and runs `signoff run
--early` on every level.

The whole sign-off is:

    make signoff

It rebuilds both partitions and the top to GDS and then the ECO revision
of every level, runs `signoff run` on each configuration (base into
build/signoff/LEVEL, ECO from the tree of `make eco-sources` into
build/eco/signoff/LEVEL), then the project's own checks on both revisions
and their tests on bad inputs, and prints a summary. It fails unless both
revisions are at `SIGNOFF PASS` at every level and every own check passes.
The partitions' ECO stages run beside the base top. From an empty build
it took 4 h 46 min at four threads a flow (run rel-1.0), with the release
runs of the finished levels beside it, most of it in the lane's and the
top's detailed routing, the lane's ECO reroute and the two tops'
sign-off; run s18, the first trial of release 1.1, took 5 h 31 min. The
lane's flow and its ECO now run at eight threads (psr_lane_THREADS in the
Makefile; the others at four), which gave the lane byte-identical layouts
in 70 and 46 minutes instead of 144 and 78 (run lane8-s19).

Other targets:

| Target | Result |
|---|---|
| make final-psr_lane, make final-psr_hash | A partition to GDS, with its routed timing ECO |
| make views-psr_lane, make views-psr_hash | A partition's LEF and one Liberty file per corner |
| make views-psr_top | The top's LEF and one Liberty file per corner, from its final database |
| make final-psr_top | The top to GDS on the partitions' final views, with its routed ECO |
| make check-targets-LEVEL | Utilization, channels, SLVT share, pin order and clock of a level |
| make scan-flush-LEVEL | Shift simulation of every chain of a level's final netlist |
| make xcheck | Four-state simulation after reset |
| make flat-timing | Flat timing of the chip in every mode at SS and FF |
| make eco-sites | Where the ECO design-in sits in the routed databases |
| make eco-sources | The tree with the ECO patches applied, in build/eco/sources/a, b and ab, from which the ECO configurations run |
| make eco-revision-psr_lane, make eco-views-psr_lane | ECO a on a copy of the routed lane, to GDS and views in build/eco/psr_lane |
| make eco-scan-flush-psr_lane | Shift simulation of every chain of the ECO lane's netlist |
| make eco-revision-psr_hash, make eco-views-psr_hash | ECO b on a copy of the routed hash partition, to GDS and views in build/eco/psr_hash |
| make eco-scan-flush-psr_hash | Shift simulation of every chain of the ECO hash partition's netlist |
| make eco-revision-psr_top, make eco-views-psr_top | ECO a and b on a copy of the routed top, on the ECO partitions' views, to GDS and views in build/eco/psr_top |
| make eco-scan-flush-psr_top | Shift simulation of every chain of the ECO top's netlist with the ECO partitions' netlists |
| make eco-check-targets-LEVEL, make eco-flat-timing, make eco-xcheck | The own target, flat timing and four-state checks on the ECO revision |
| make hold-classes | The top's hold buffers by class, stage, mode and corner |
| make power-breakdown | Each level's sign-off power by class, unit and SRAM, in build/power |
| make pictures | Copies the layout pictures of the last build from build/ into runs/ |
| make handoff | The hand-off views of both revisions with their SHA-256 sums in build/handoff/REVISION/LEVEL (see Hand-off). make handoff-base and make handoff-eco build one revision, and each fails while a view is missing. |

Make `build/` a link to a folder outside the checkout before a long run.
