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

**Release 1.3**, the design on main, has the RTL of commit d1690ff:
release 1.2's RTL with the scanout composer brought back to four answer
entries a lane (Specification, Scanout composer), and the top's flow of
commit 816f682 with the ECO repair of commit fc02d78. It mends three defects of release
1.1's RTL that were seen at psr_top's ports, each covered by a bench check
that fails on release 1.1's RTL and passes on this one (runs/rtl_mends.rst):

- **A tile lost after a core reset.** A core reset between a tile's hash
  update and its lane's commit of the codes left the new CRC beside the old
  codes, and when the first frame after the reset did not hold the tile, it
  reported unchanged and kept its old picture for good. Each stream of the
  hash partition now keeps a trust mark that the reset clears, and a tile
  above it reports changed until the stream's tiles up to it have been
  rewritten (Specification, Reset and force).
- **A pause inside a scanout line.** Release 1.1's composer counted a
  lane's next column as taken until its beats had left, so it issued some
  reads with no time to spare, and a read that lost its bank to a commit
  paused dsi_valid for a cycle inside the line. The composer keeps four
  answer entries a lane and counts a lane's next column as free while it
  leaves (column_leaving), so every read of a line but the first read of a
  line that waited for its credit is issued at least nine cycles before
  its first beat is due, one more than the shortest read takes (`make
  read-lead`). The bench fails at any cycle without dsi_valid inside a
  line (Interface, Scanout stream).
- **A render beat taken in reset.** A reset that started between two clk
  edges left renderK_ready high at the next edge, where the beat was taken
  and dropped. Ready is now gated by u_ready_reset, a second synchronizer
  of rst_n by the render pins that is asserted at once (Interface, Render
  streams).

The Interface and the Specification also give bounds and rules that a
user had to guess: when status_done comes after a frame's last beat, when
scanout shows a committed tile, the ECO revision's second force request,
the ring's answers in and after a reset, the scanout reads' lead, and the
lane's decision and read ports.

Release 1.3 is signed off. Its release run, run rel-1.3c, one `make
signoff` of commit 3cfaada from an empty build, put every level of both
revisions at `SIGNOFF PASS`, and `signoff run --release` passed on every
level (see Release 1.3). The top placed 13,452 cells (at most 14,000)
with its own cells at 8.00 mW (at most 8.41 mW), and its ECO revision
13,560 cells at 8.02 mW. The project's own checks miss only the items
listed in signoff/pending since release 1.2. The runs before it are in
runs/top_cells.rst (Release 1.3, run rel-1.3a) and runs/eco_psr_top.rst
(Release 1.3: frozen list and slew, runs rel-1.3b and rel-1.3b-t3).

**Release 1.2** is the design of commit c33f2d5 (run rel-1.2c), with six
answer entries a lane in the composer. Its partitions and their ECO
revisions are at `SIGNOFF PASS`; its top is at `SIGNOFF OPEN` on the
listed goal of at most 14,000 placed cells (15,914), and its ECO top on
that goal (16,057) and on its own cells' power (8.42 mW against at most
8.41 mW), so release 1.2 is not signed off (see Release 1.2).

**Release 1.1** is the design of commit 5deee87 (run rel-1.1, see Release
1.1): every partition and partition ECO at `SIGNOFF PASS`, and the top and
its ECO revision `SIGNOFF OPEN` on the listed goal of at most 14,000
placed cells (14,637 and 14,684). Its next cut, commit f40a9bd, maps the
top with ABC's area script (runs/top_cells.rst) and placed 13,543 of the
top's cells (13,622 in the ECO revision); runs rel-1.1b and rel-1.1c
signed it off level by level at `SIGNOFF PASS`, also under `--release`,
but it had no release run of its own (runs/make_signoff.rst, Release 1.1,
next cut). Release 1.2 carries that cut.

Release 1.0 is the design of commit ded4829 (run rel-1.0), signed off at
every level of both revisions with one own target listed (see Release
1.0). Each released design stays buildable from its commit: check out
ded4829, 5deee87, c33f2d5 or 3cfaada in a clean clone, link build/ to an empty
folder and run `make signoff`.

**RTL freeze.** The RTL is frozen at commit 2ae3af2. The outlines of every
level are fixed in the specification (Floorplan). From that commit on, CI
also runs coverage, and an RTL change needs a reason from a report, a
review or a failing test. Releases 1.2 and 1.3 change the RTL for the
three failing bench checks above, release 1.3 also for the cost of the
scanout mend.

## Release 1.3

Figures of run rel-1.3c, the release run (runs/make_signoff.rst, Release
1.3, release run): one `make signoff` of commit 3cfaada from an empty
build, not restarted, and `signoff run --release` on every level of the
same build. The partitions and their ECO revisions have the layouts and
figures of release 1.2.

| Figure | psr_lane | psr_lane, ECO a | psr_hash | psr_hash, ECO b | psr_top | psr_top, ECO a and b |
|---|---|---|---|---|---|---|
| `signoff run` | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 32 passed | `SIGNOFF PASS`, 32 passed |
| `signoff run --release` | pass | pass | pass | pass | pass | pass |
| Power in the workload | 10.22 mW | 10.20 mW | 5.97 mW | 5.97 mW | 54.83 mW, own cells 8.00 mW | 54.80 mW, own cells 8.02 mW |
| Setup at SS / hold at FF | +31.7 / +9.5 ps | +32.0 / +9.6 ps | +40.1 / +11.3 ps | +40.9 / +11.3 ps | +10.9 / +5.3 ps | +12.5 / +5.4 ps |
| Static IR drop | 0.61% | 0.60% | 0.32% | 0.32% | 1.85% | 1.85% |
| Placed cells | 21,187 | 21,145 | 14,378 | 14,379 | 13,452 | 13,560 |
| Clock latency, skew, port skew at SS | 216.0, 37.0, 22.6 ps | 216.4, 37.3, 22.8 ps | 208.0, 33.7, 16.7 ps | 208.3, 34.8, 17.3 ps | 617.7, 46.6, 26.2 ps | 618.3, 47.5, 25.2 ps |
| DRC, LVS | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass |
| Mutants caught (all, control) | 100.0%, 95% | 100.0%, 95% | 93.3%, 95% | 93.3%, 95% | 90.0%, 95% | 90.0%, 95% |
| Lines, branches covered | 99.0%, 98.7% | 99.5%, 99.3% | 100.0%, 100.0% | 100.0%, 100.0% | 99.4%, 99.0% | 99.6%, 99.3% |
| Cells added, removed, resized, moved | no ECO | 1, 43, 0, 0 | no ECO | 1, 0, 0, 0 | no ECO | 118, 10, 11, 0 |
| Nets rerouted | no ECO | 536 | no ECO | 221 | no ECO | 420 |

The ECO top's timing round put a BUFx12f beside wire6778, which drives
a 74 um wire across u_lane2, and its sign-off's electrical item passes
at every corner in both modes, the worst pin at 249.2 ps of slew at SS
against 320 ps (runs/eco_psr_top.rst, Release 1.3:
frozen list and slew). Its shorts stage found no short against a
partition and wrote its input unchanged. The ECO configurations run from
the patched tree that `make eco-sources` writes into the build folder,
where the locked limits are not found, so their lock item reads "not
applicable".

The base's own checks: flat timing passes (func setup +10.9 ps at SS,
hold +9.3 ps at FF; shift hold +11.3 ps at FF); the targets pass but the
hash partition's utilization (42.2%, listed, psr_hash_utilization) and
the top's clock, whose register skew is 46.6 ps at SS (limit 80 ps) and
whose partition pins come within 42.9 ps of due (listed,
psr_top_clock_pins); `make test-check-targets` passes 18 of 20 cases
(listed, test_check_targets_good); the scan flush passes on every level
(psr_top: 22 chains, 23,736 flops); the four-state simulation passes in
both reset orders; and every scanout read of the 7 runs is issued at
least 9 cycles ahead (`make read-lead`).

The ECO revision's own checks: flat timing passes (func setup +13.4 ps
at SS, hold +9.4 ps at FF; shift hold +11.3 ps at FF); the targets fail
only on the listed hash utilization (42.2%) and partition pins (within
42.3 ps of due, register skew 47.5 ps at SS, listed,
psr_top_eco_clock_pins); the scan flush passes on every level (psr_top:
22 chains, 23,718 flops); the four-state simulation of the patched RTL
passes in both reset orders; and every scanout read of the 10 ECO bench
runs is issued at least 9 cycles ahead.

Every ECO patch and flow script in the tree is used by this release's
build; none is kept for an older layout alone.

## Release 1.2

Figures of run rel-1.2c, the release run (runs/make_signoff.rst, Release
1.2, release run): every level of commit 6410880 from an empty build, and
the ECO top built again on that build at commit c33f2d5. The layouts of
the partitions, their ECO revisions and the base top equal those of run
rel-1.2b, figure for figure.

| Figure | psr_lane | psr_lane, ECO a | psr_hash | psr_hash, ECO b | psr_top | psr_top, ECO a and b |
|---|---|---|---|---|---|---|
| `signoff run` | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF OPEN`, 31 passed, goals open | `SIGNOFF OPEN`, 31 passed, goals open |
| `signoff run --release` | pass | pass | pass | pass | not run: fails on the open goal | not run: fails on the open goals |
| Power in the workload | 10.22 mW | 10.21 mW | 5.97 mW | 5.97 mW | 55.24 mW, own cells 8.39 mW | 55.21 mW, own cells 8.42 mW |
| Setup at SS / hold at FF | +31.7 / +9.5 ps (worst hold +9.5) | +32.0 / +9.6 ps (worst hold +9.6) | +40.1 / +11.3 ps (worst hold +11.3) | +40.9 / +11.3 ps (worst hold +11.3) | +13.2 / +5.3 ps (worst hold +5.3) | +12.1 / +5.1 ps (worst hold +5.1) |
| Static IR drop | 0.61% | 0.61% | 0.32% | 0.32% | 1.89% | 1.89% |
| Placed cells | 21,187 | 21,145 | 14,378 | 14,379 | 15,914 | 16,057 |
| Clock latency, skew, port skew at SS | 216.0, 37.0, 22.6 ps | 216.4, 37.3, 22.8 ps | 208.0, 33.7, 16.7 ps | 208.3, 34.8, 17.3 ps | 605.8, 52.6, 28.0 ps | 606.6, 53.8, 28.8 ps |
| DRC, LVS | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass |
| Mutants caught (all, control) | 100.0%, 95% | 100.0%, 95% | 93.3%, 95% | 93.3%, 95% | 90.0%, 95% | 90.0%, 95% |
| Lines, branches covered | 99.0%, 98.7% | 99.5%, 99.3% | 100.0%, 100.0% | 100.0%, 100.0% | 99.4%, 99.0% | 99.6%, 99.3% |

The ECO top, built again at commit c33f2d5 on this build, is at `SIGNOFF
OPEN` on two listed goals: 16,057 placed cells (at most 14,000) and its
own cells' 8.42 mW (at most 8.41 mW). Its new stage cleared the two M6
shorts of the ECO route (0 violations after one attempt), and sign-off's
routing check passes. Its own checks: flat timing passes (func setup
+17.1 ps at SS, hold +6.5 ps at FF; shift hold +6.5 ps at FF); the
targets fail only on the listed hash utilization (42.2%) and partition
pins (within 44.3 ps of due, register skew 53.8 ps at SS); the scan
flush passes on every level (psr_top: 22 chains, 24,498 flops); the
four-state simulation of the patched RTL passes; and every one of the 5
ECO bench runs fails on the base RTL (`make test-eco-bench`).

The base's own checks in run rel-1.2c: flat timing passes (func setup
+16.9 ps at SS, hold +6.5 ps at FF; shift hold +6.5 ps at FF); the
targets pass but the hash partition's utilization (42.2%, listed,
psr_hash_utilization) and the top's clock, whose register skew is 52.6 ps
at SS (limit 80 ps) and whose partition pins come within 43.9 ps of due
(listed, psr_top_clock_pins); `make test-check-targets` passes 18 of 20
cases (listed, test_check_targets_good); the scan flush passes on every
level (psr_top: 22 chains, 24,516 flops); the four-state simulation
passes in both reset orders.

Every ECO patch and flow script in the tree is used by this release's
build; none is kept for an older layout alone.

## Release 1.1

| Figure | psr_lane | psr_lane, ECO a | psr_hash | psr_hash, ECO b | psr_top | psr_top, ECO a and b |
|---|---|---|---|---|---|---|
| `signoff run` | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF OPEN`, 31 passed, goals open on the listed cell target | `SIGNOFF OPEN`, 31 passed, goals open on the listed cell target |
| `signoff run --release` | pass | pass | pass | pass | fail: goals, the listed cell target (31 passed) | fail: goals, the listed cell target (31 passed) |
| Power in the workload (release 1.0; target) | 10.27 mW (22.55; 12) | 10.26 mW (22.5; 12) | 5.89 mW (14.59; 9) | 5.89 mW (14.6; 9) | 54.66 mW, own cells 7.68 mW (113.2 and 8.41; 70 and 8.41) | 54.62 mW, own cells 7.70 mW (113.2 and 8.41; 70 and 8.41) |
| Setup at SS, hold at FF (release 1.0) | +31.7 / +9.5 ps (+22.6 / +8.5) | +32.0 / +9.6 ps (+24.9 / +8.2) | +41.1 / +10.8 ps (+42.5 / +10.0) | +40.4 / +10.1 ps (+42.4 / +10.0) | +15.5 / +3.2 ps (+15.4 / +3.3) | +16.0 / +3.2 ps (+14.8 / +3.4) |
| Static IR drop (release 1.0) | 0.64% (0.91%) | 0.63% (0.91%) | 0.54% (0.68%) | 0.54% (0.68%) | 1.50% (1.64%) | 1.50% (1.64%) |
| Placed cells (release 1.0; target) | 21,187 (20,471) | 21,145 (20,432) | 13,875 (15,923) | 13,876 (15,924) | 14,637 (15,641; 14,000): missed, listed | 14,684 (15,698; 14,000): missed, listed |
| Clock latency, skew, port skew at SS | 216.0, 37.0, 22.6 ps | 216.4, 37.3, 22.8 ps | 208.2, 25.1, 11.7 ps | 208.5, 25.3, 12.3 ps | 636.9, 79.0, 39.1 ps | 636.9, 79.0, 39.2 ps |
| DRC, LVS | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass |
| Mutants caught (all, control) | 100%, 95% | 100%, 95% | 93.3%, 95% | 93.3%, 95% | 90.0%, 95% | 90.0%, 95% |
| Lines, branches covered | 99.0%, 98.7% | 99.5%, 99.3% | 100%, 100% | 100%, 100% | 99.4%, 99.0% | 99.6%, 99.3% |
| Equivalence (next states proved) | 4,612 of 4,612 | 4,605 of 4,605 | 2,258 of 2,258 | 2,259 of 2,259, on a mixed reference (see Open) | 3,012 of 3,012 | 3,021 of 3,021 |
| Cells added, removed, resized, moved | no ECO | 1, 43, 0, 0 | no ECO | 1, 0, 0, 0 | no ECO | 57, 10, 2, 0 |
| Nets rerouted | no ECO | 536 | no ECO | 213 | no ECO | 147 |
| Scan flush (make scan-flush-LEVEL, make eco-scan-flush-LEVEL) | 4 chains, 4,608 flops | 4 chains, 4,601 flops | 4 chains, 2,256 flops | 4 chains, 2,257 flops | 22 chains, 23,696 flops from the top pins | 22 chains, 23,678 flops from the top pins |
| Own targets (make check-targets-LEVEL, make eco-check-targets-LEVEL) | 4 of 4 | 4 of 4 | 3 of 4, utilization 41.0% (target 46% within 2 points) | 3 of 4, utilization 41.0% | 3 of 4, clock pins within 60.6 ps of due (target 25 ps) | 3 of 4, clock pins within 60.5 ps of due (target 25 ps) |

The ECO configurations run from the patched tree that `make eco-sources`
writes into the build folder, where the locked limits are not found, so
their lock item reads "not applicable"; `signoff run --only lock` on each
ECO configuration in the checkout passes. Flat timing passes on both
revisions (func setup +17.1 ps at SS and hold +4.9 ps at FF on
the base, +17.2 ps and +5.6 ps on the ECO revision), and so
does the four-state simulation in both reset orders. `make handoff` on the
same build assembled every view of both revisions with its SHA-256 sums
(see Hand-off).

Trial runs came before the release (runs/make_signoff.rst): run s18
(a `make signoff` of commit 65a68a3 from an empty build) failed the top's
port skew at SS from a buffer stage below a split clock leaf; run s19,
resumed on its partitions, moved the far part of such a leaf onto a copy
of its driver and closed it. Runs s15 and top-s16-c, each level signed off
with `signoff run --record`, came before them.

The changes of release 1.1, each with its figures before and after in its
run record:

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
* The top splits clock leaves whose loads span more than 50 um by moving
  the far part onto a copy of the leaf's driver, keeps 30 ps of setup
  margin after the tree, routes with resistance-aware layer assignment
  (and routes again without it where the router stops with GRT-0183, as in
  run rel-1.1), and its routed ECO's timing round splits wires whose loads
  exceed the slew limit (runs/top_routing.rst, Release 1.1); its hold
  rounds split again, on the extracted layout, the wires of the nets that
  the ECO changed whose loads are over 256 ps, the limit with 25% margin,
  and a wire across a partition with no clear point on its way gets a
  BUFx12f beside its driver (runs/eco_psr_top.rst, Release 1.3: frozen
  list and slew).
* The top's ECO revision keeps every base cell in its place: a repair
  round may resize a base cell only where the new size fits in place, so
  the frozen item lists only the two changes' cells
  (runs/eco_psr_top.rst, Base cells in place).
* The lane's flow and its ECO run at eight threads (psr_lane_THREADS in
  the Makefile), which gave byte-identical layouts in about half the time
  (run lane8-s19).
* Layout pictures are written under build/, and `make pictures` takes
  them into runs/, so a build leaves the checkout clean.

## Release 1.0

Release 1.0 is the design of commit ded4829. One `make signoff` on a
clean clone of that commit, from an empty build and not restarted (run
rel-1.0, 4 h 46 min, runs/make_signoff.rst), built both revisions of every
level, and each of the six levels is at `SIGNOFF PASS` in that run and
again under `signoff run --release`. One of the project's own targets was
missed after three attempts: the top's clock reached the partition pins
within 33.8 ps of due (34.0 ps in the ECO revision) against 25 ps, and the
run ended with 3 of its 36 steps failed, all for it.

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

Figures of release 1.2 (run rel-1.2c, the release run); release 1.3's
are in the table and checks under Release 1.3, and the figures of
releases 1.1 and 1.0 are in the tables under their names and in
runs/make_signoff.rst.

| Target | Required | Measured | Run |
|---|---|---|---|
| Frame with concurrent scanout | at most 8,200 cycles | 8,120 cycles, 90 scanout lines in the frame | bench run workload, rel-1.2c |
| Scanout | one beat per cycle | dsi_valid high in every cycle of every line of every run; the bench fails at any cycle inside a line without it | bench, all runs, rel-1.2c |
| Decision bound | 8 cycles after the last beat | held on every tile of every run (assertion in psr_top) | bench, all runs, rel-1.2c |
| Bench, RTL and gate level | BENCH PASS on every run | 7 of 7 runs on every level; gatesim passes on every level | rel-1.2c |
| Mutants and coverage | sign-off's bars, 90% of lines and branches | pass on every level; 99.4% of lines and 99.0% of branches at the top | rel-1.2c |
| Chip power in the workload | at most 70 mW (113.2 mW in 1.0) | 55.24 mW (55.21 mW in the ECO revision) | rel-1.2c |
| Partition power | psr_lane at most 12 mW, psr_hash at most 9 mW | 10.22 mW, 5.97 mW (10.21 mW and 5.97 mW with ECO a and b) | rel-1.2c |
| The top's own power | no higher than in 1.0 (8.41 mW) | 8.39 mW; 8.42 mW in the ECO revision: missed, listed, see Open | rel-1.2c |
| Top placed cells | at most 14,000 (15,641 in 1.0) | 15,914 (16,057 in the ECO revision): missed, listed, see Open | rel-1.2c |
| Setup and hold, each level alone (SS, TT, FF, both modes) | no miss | psr_lane +31.7 / +9.5 ps, psr_hash +40.1 / +11.3 ps, psr_top +13.2 / +5.3 ps | rel-1.2c |
| Flat timing of the whole chip | no miss | func setup +16.9 ps (SS), hold +6.5 ps (FF); shift hold +6.5 ps (FF); ECO revision +17.1 ps, +6.5 ps and +6.5 ps | `make flat-timing`, `make eco-flat-timing`, rel-1.2c |
| Static IR drop | 1% per partition, 2% top | psr_lane 0.61%, psr_hash 0.32%, psr_top 1.89% | rel-1.2c |
| Lane and hash utilization | 48%, 46% within 2 points | 47.8%; 42.2% after placement: missed, listed, see Open | `make check-targets-LEVEL`, rel-1.2c |
| Top channels | at most 12 um, 2:1 die | widest 11.9 um, 0 of 16 channels over, 399.6 x 199.8 um | `make check-targets-psr_top`, rel-1.2c |
| SLVT share | at most 28% per level | psr_lane 8.2%, psr_hash 17.3%, psr_top 0% of the cells (8.5%, 17.0% and 0% of the area) | `make check-targets-LEVEL`, rel-1.2c |
| Placed pin order | the pin files | every level matches | `make check-targets-LEVEL`, rel-1.2c |
| Partition insertion delay | about 200 ps (within 15 ps) | 192.8 ps (lane), 206.1 ps (hash partition) at SS | `make check-targets-LEVEL`, rel-1.2c |
| Top clock | partition pins early by the partition's insertion delay | register skew at most 52.6 ps (limit 80 ps, every corner); pins within 43.9 ps of due (limit 25 ps): missed, listed, see Open | `make check-targets-psr_top`, rel-1.2c |
| Scan chains | every chain of the final netlists shifts | 22 chains, 24,516 flops, from the top pins | `make scan-flush-psr_top`, rel-1.2c |
| Known outputs after reset | no unknown control output | both reset orders pass | `make xcheck`, rel-1.2c |
| Top cells of its own | about 10,000 | 15,914 placed (12,656 logic cells of synthesis), see Open | rel-1.2c |
| Whole chip | about 116,000 placed cells, 18 SRAMs | 115,040 placed cells, 18 SRAMs, 55.24 mW in the workload | rel-1.2c |

The top of release 1.3 in run rel-1.3a: 13,781 placed cells (13,864 in
the ECO revision) and its own cells at 7.92 mW (7.94 mW), both within
their goals, with the chip at 54.75 mW (54.72 mW), 10,081 cells of synthesis, setup +10.9 ps at SS and hold
+5.2 ps at FF (ECO revision +13.0 and +5.2 ps), and the port skew at FF
missed (51.35 ps against 47.15 ps; see Open). Its own checks did not run
on that build.

## ECO revision

Each ECO is a make stage on a copy of the routed base database, with its
own reroute, extraction and timing repair (runs/eco_psr_lane.rst,
runs/eco_psr_hash.rst, runs/eco_psr_top.rst). Macros, power grid, clock
tree and pins stay frozen, as signoff/LEVEL_eco.toml holds them, and in
the top every base cell keeps its place. Run rel-1.2c, as runs rel-1.1
and rel-1.0 before it, built the ECO revision of every level within the
same `make signoff` as the base, and the ECO top again at commit c33f2d5
on the same build; the table under Release 1.2 gives its figures beside
the base's. Flat timing of the ECO revision (`make eco-flat-timing`)
meets setup and hold in both modes at both corners (func setup +17.1 ps
at SS, hold +6.5 ps at FF), and the four-state simulation of the patched RTL (`make
eco-xcheck`) passes in both reset orders. In runs rel-1.3a and rel-1.3c the ECO
top's route left no short against a partition, so its shorts stage
(commit c33f2d5) wrote its input unchanged; it stays in the flow for a
route that leaves one, and every ECO patch and flow script in the tree
is still used by the build.

## Open

- **Port skew of the 1.3 top** passes in runs rel-1.3b and rel-1.3c: 26.2 ps at SS,
  15.0 ps at TT and 18.1 ps at FF against 47.15 ps. In run rel-1.3a it
  was 51.35 ps at FF on u_ready_reset.stage2, whose tap beside the clock
  port could only be balanced with RVT pad buffers, whose delay doubles
  from FF to SS while the tree's grows 1.65 times; commit 816f682 lets
  each tap take LVT BUFx4 pads too, in the counts that bring the worse
  corner closest to its target.
- **The bench's resets run fails at seeds 8 and 10.** design.json runs the
  bench's resets test at seed 1, which passes. At `+seed=8` and
  `+seed=10` it fails on the RTL of releases 1.2 and 1.3 alike, each time
  with "line started with display_on cleared" and "line N after a restart
  without dsi_sof", 14 and 18 cycles after a ring reset; at seed 10 also
  "ring response 0001, expected 0000" after a later core reset. The bench
  lets a line start until 8 cycles after the ring reset or ring write
  that clears display_on, while the Interface (Scanout stream) lets the
  line that the composer has begun to read start within 32 cycles of the
  fall reaching the core, so the first two messages may be the bench's
  stricter bound; neither failure has been analysed further, and the
  bench is locked. Seeds 2 to 7, 9 and 11 to 13 pass.
- **The base top's routed ECO has no shorts stage.** The stage that
  reroutes nets shorted against a partition runs in the ECO revision of
  the top alone (runs/eco_psr_top.rst, Shorts against a partition). The
  base top's route in runs rel-1.2b and rel-1.2c left no marker, and
  sign-off's routing check passes on it; a base layout whose route leaves
  such a short would fail that check.
- **Top cell target**: 14,637 placed cells in run rel-1.1 (14,684 in the
  ECO revision) against at most 14,000 (15,641 in release 1.0). It is the
  one item that keeps psr_top and its ECO revision of release 1.1
  (commit 5deee87) from `SIGNOFF PASS`: both are `SIGNOFF OPEN` on it,
  and their `signoff run --release` fails on it. The fourth attempt, ABC's
  area script for the top's synthesis (commit ca74869,
  runs/top_cells.rst), meets it: 13,543 placed cells in run rel-1.1b, and
  13,622 in the ECO revision (run rel-1.1c). Its rows in
  signoff/pending are removed, since nothing fails under them; the item
  closes with the release run of the next cut (see Release 1.1). The
  three attempts before it missed: the delay
  cells alone (top-s15-2, 14,688 cells), with the hold repair at placement
  dropped and the chains ordered by leaf (top-s16-c, 14,146), and
  top-s16-d, which reached 13,895 with chains by distance and port buffers
  on the inputs only but failed sign-off's port_buffers item on five
  scan_out ports and its port skew (56.9 ps against 47.15 ps). Since then
  the views' input slew tables and derates, which flat timing needs, cost
  about 360 cells of repair. What remains is about one delay cell a render
  input for its zero hold budget, 1,112 repair buffers on the channel
  nets, 616 port buffers, 371 tree, tap and pad buffers, and the logic and
  flops of synthesis; runs/top_hold_buffers.rst gives what limits each
  class.
- **The router's GRT-0183.** In runs s19 and rel-1.1 the stock global
  route step's repair stopped with GRT-0183 (heap underflow during 3D maze
  routing) on a scan net across u_lane1, with resistance-aware layer
  assignment; the route stage then routed again without it, and that route
  is the released one. It put the top's registers 15.9 ps later at SS than
  run s18's resistance-aware route, and the partition pins within 60.6 ps
  of due in the own clock check (below). A route that does not stop keeps
  resistance-aware assignment, as the area-mapped top's did in run
  rel-1.1b (no GRT-0183; registers at 613.5 ps at SS against 636.9 ps).
  The fallback stays in the flow, since the router's stop is not
  understood.
- **Port skew of the 1.1 top** was 51.3 ps at SS against 47.15 ps in trial
  run s18, from a buffer stage below a split clock leaf that holds port
  registers; with the far part on a copy of the leaf's driver it passes at
  39.1 ps in runs s19 and rel-1.1 (runs/top_routing.rst).
- **Flat timing of the 1.1 top** passes in run rel-1.1. Trial runs
  top-s16-c (-108.8 ps) and top-s17-f (-10.6 ps) had missed setup at SS on
  lane inputs, because the views held scalar input constraints taken at
  the partition's own driver, and then without the partitions' derates
  (runs/top_routing.rst, runs/partition_views.rst).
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
  and every one meets it in runs rel-1.0 and rel-1.1.
- **Top clock against the partitions** (target of the clock check, not a
  sign-off item; signoff/pending psr_top_clock_pins and
  psr_top_eco_clock_pins). In run rel-1.1 the partition pins come within
  60.6 ps of due (u_hash, early at SS; 60.5 ps in the ECO revision, whose
  tree is frozen) against the check's 25 ps, and the top's register skew
  is 79.0 ps against the check's 80 ps. Sign-off's port skew (39.1 ps
  against 47.15 ps) and flat timing across every boundary pass. In
  release 1.0 the pins came within 33.8 ps of due (u_lane2, late at FF)
  with a register skew of 57.6 ps; three attempts then missed 25 ps:
  balance at both corners (run 18, 31.5 ps), the nearest branch repeater
  for each pin (run 19, 33.8 ps), and the recorded mean register arrival
  with a choice of three feeds (run 20, 35.3 ps, reverted). A pad buffer's
  delay doubles from FF to SS, the partitions' own trees grow by 1.45
  times, and whole pads cannot put a far pin within 25 ps at both corners;
  runs/top_routing.rst gives the figures. Release 1.1 is further off
  because its route without resistance-aware layers (see GRT-0183 above)
  put the top's registers 15.9 ps later at SS while the partition pins
  stayed. The area-mapped top of the next cut, routed with
  resistance-aware layers, brings them within 46.9 ps (u_lane2, early at
  SS; 46.7 ps in the ECO revision) at a register skew of 63.1 ps (run
  rel-1.1b). `make test-check-targets` therefore fails its good-input case
  for the top's clock, and one for the hash partition's utilization,
  while every bad input fails as it should (18 of 20;
  test_check_targets_good in signoff/pending).
- **Top size.** The top has 14,637 standard cells in release 1.1 (15,641
  in 1.0) against a plan of about 10,000; see the cell target above. In
  release 1.0, 2,278 of them were hold buffers (2,002 after the tree, 21
  after global route, 255 in the ECO's timing round). `make hold-classes`
  sorted them: 1,204 on the render inputs, whose hold budget is zero from
  the registers' mean arrival, 527 on scan hops within one clock leaf and
  415 on the lanes' read data. No class has a cause that the tree, the
  scan order or the placement removes, and a lower hold margin after the
  tree saved 4 to 7% of them for up to 34 ps of setup and 2.9 ps of hold
  (runs/top_hold_buffers.rst). In release 1.1 the delay cells, no hold
  repair at placement and chains by clock leaf took the hold cells to
  1,072 (`make hold-classes` on run rel-1.1): 529 on the render inputs,
  411 on the partitions' data into the composer, 45 and 20 on other
  partition boundary paths, 42 on scan hops, 17 in the ring domain and 8
  between top registers. By each cell's own delay at FF, 114 of them
  could go and leave their path 5 ps of hold, but cells in series can
  each qualify alone and not together, so that count is an upper bound
  and 114 would not bring the top to 14,000 cells.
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
  condition of the index stage's own pending-slot check. In run rel-1.1,
  on the RTL of release 1.1, sign-off draws the same rates (30 of 30,
  28 of 30 and 27 of 30, 19 of 20 in control) with other draws, one
  mutant at each level set aside by sign-off: the survivors are the order
  of compare reads at a hash bank (a bit of the turn register and, in
  control, at both psr_hash and psr_top, its read_compare condition), a
  compare read for a tile whose index fails its check, the commit queue's
  word_done bit, the status hold registers' reset term and the CRC
  engine's reset load, and in the lane's control draw the decoder's busy
  term held by rd_data_valid. In run rel-1.2 the top's draw leaves four
  of them: the commit queue's word_done bit, the status hold registers'
  reset term, the CRC engine's reset load and, in control, a hash bank's
  read_compare condition. The bench was locked in release 1.1, and release
  1.2 changes it only for its three mends, so these stay listed here for
  a better test in a later release.
- **Compare reads under a flood of short tiles.** A cycle model of one hash
  bank's arbitration shows that two streams sending 2-beat malformed tiles
  a cycle apart can hold off a third stream's compare read for as long as
  they go on. That tile is then reported changed, which the specification
  allows, but the reads are not taken in turn then. It was seen in the
  model only, not at the ports, and the RTL is frozen.
- **ECO revision.** ECO a and b are specified (Specification and Interface,
  ECO revision, reviewed in the design review's ECO table), and their RTL
  and bench changes stand as patches in eco/a and eco/b. Every ECO bench
  run fails on the base RTL (Verification, ECO revision). Runs rel-1.0
  and rel-1.1 each built both revisions in one `make signoff`. The hash partition's equivalence
  reference is the base synthesis with the cones of its two changed
  registers taken from the patched RTL's synthesis, because against the
  plain resynthesis of the patched RTL 128 CRC registers stay undecided
  (ABC maps the CRC engines' XOR trees differently after any RTL change).
  The rtl check compares the ECO netlist with the patched RTL itself, with
  127 CRC compare points resting on random runs as in the base
  (runs/eco_psr_hash.rst). In the lane of release 1.0, the detailed router reworked the
  M6 wires of 27 untouched nets, 13 of them clock nets below the tree's
  buffers; the tree's cells, places and sinks are kept, and the frozen
  table lists these nets with that reason (runs/eco_psr_lane.rst). The
  ECO top's clock reaches the partition pins within 60.5 ps of due in
  release 1.1 (34.0 ps in release 1.0) against 25 ps, as in the base
  (signoff/pending, psr_top_eco_clock_pins).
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
coverage on psr_top, runs the four-state check and the scanout read lead
check with their faults, takes psr_lane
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
The partitions' ECO stages run beside the base top. The lane's and the
top's flows and their ECOs run at eight threads (psr_lane_THREADS in the
Makefile, TOP_THREADS in flow/psr_top/top.mk), the hash partition's at
four, and the steps off the longest path (lane to top to ECO top) at a
lower priority. From an empty build it took 3 h 33 min in run rel-1.2c,
whose tops ran at four threads, most of it in the lane's and the top's
detailed routing and the two tops' sign-off; release 1.0, with every flow
at four threads, took 4 h 46 min (run rel-1.0). On the slower host of run
rel-1.3a the partitions alone took 2 h 12 min, and the top at eight
threads 1 h 38 min.
`make handoff` then writes the tops' views (about 20 minutes).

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
| make read-lead, make eco-read-lead | Every scanout read's lead on its first beat, the answer queues' depth and the answers' landing time over the bench runs, on the RTL of each revision (Specification, Scanout composer) |
| make test-read-lead | The read lead check on two faults of the composer, each of which it must fail |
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
