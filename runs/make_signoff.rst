make signoff from an empty build
================================

Release 1.2 (runs rel-1.2 and rel-1.2b)
---------------------------------------

Run rel-1.2 is one ``make signoff`` on a clean clone, with build/ a link
to an empty folder, beside the locked limits, at the thread counts of run
rel-1.1. It started at 03:27:25 UTC on commit 4de0689. The checkout was
then moved forward twice while the partitions were being built: to
c2f8459, which keeps the two reset synchronizers of psr_top apart in
synthesis (read by the top alone, which had not started), and to 8fa93ef,
which renews the hash partition's record in runs/signoff.csv. The
partitions' inputs are the same at all three commits. The run ended at
07:59 UTC, in the ECO revision's checks, when the session that ran it
stopped::

   pass  psr_hash to GDS                                3576 s
   pass  psr_lane to GDS                                4780 s
   pass  ECO sources                                       3 s
   pass  psr_hash sign-off       psr_hash: PASS         1287 s
   pass  psr_lane sign-off       psr_lane: PASS         1504 s
   pass  psr_hash ECO to GDS                            3104 s
   pass  psr_lane ECO to GDS                            3334 s
   pass  psr_top to GDS                                 5788 s
   FAIL  psr_hash ECO sign-off   psr_hash_eco: FAIL      947 s
   pass  psr_lane ECO sign-off   psr_lane_eco: PASS     1063 s
   FAIL  psr_top sign-off        psr_top: FAIL          1768 s
   pass  psr_top ECO to GDS                             2907 s
   pass  flat timing                                     452 s
   pass  psr_lane targets                                 58 s
   pass  psr_lane scan flush                              58 s
   FAIL  psr_hash targets                                 41 s
   pass  psr_hash scan flush                              39 s
   FAIL  psr_top targets                                 128 s
   pass  psr_top scan flush                              204 s
   pass  four-state simulation                             9 s
   FAIL  targets check fails on bad inputs               372 s
   FAIL  psr_top ECO sign-off    psr_top_eco: FAIL      1472 s
   pass  scan flush fails on a broken chain              131 s
   pass  four-state check fails on a fault                59 s
   pass  flat timing fails on a slow chain               382 s
   pass  ECO sites                                         7 s
   pass  ECO sites check fails on a missing spare         16 s
   pass  ECO flat timing                                 524 s
   pass  psr_lane ECO targets                             68 s
   pass  psr_lane ECO scan flush                          73 s
   FAIL  psr_hash ECO targets                             44 s
   pass  psr_hash ECO scan flush                          42 s
   FAIL  psr_top ECO targets                             137 s
         psr_top ECO scan flush, ECO four-state simulation,
         ECO runs fail on the base: not run (stopped)

What failed, and why:

- psr_top sign-off: slack, clocks, record, goals open. Hold at SS missed
  by 5.1 ps on one endpoint, u_lane0/rd_data[61] into
  u_composer.g_lane[0].u_port.g_entry[3].stored[61]: the routed ECO's
  timing round had left no endpoint short of 5 ps before its reroute, and
  the rerouted layout read -5.1 ps. Clock slew was 93.0 ps at TT on six
  scanout output registers (u_composer.dsi_data[89] to [95], limit 60 ps):
  the vertical channel east of u_lane2 was one clock tap region, whose 11
  scanout output registers stand 120 um below its other 76 registers, and
  the tree builder put their two leaf buffers among the upper registers,
  98 um from their loads. The record failed on the figures that the six
  answer entries change (12,656 synthesized cells against 10,425), and
  goals is open on the listed cell target (15,758 placed cells).
- psr_top targets: register skew 104.3 ps at SS (limit 80 ps), from the
  same far leaves (latest register u_composer.dsi_data[14]), and the
  partition pins within 38.0 ps of due (listed, psr_top_clock_pins).
- psr_hash targets and psr_hash ECO targets: utilization 42.2% at
  placement (listed, psr_hash_utilization).
- targets check fails on bad inputs: its good-input cases on the built
  results, for the two target misses above (listed,
  test_check_targets_good); every bad input failed as it should.
- psr_hash ECO sign-off: frozen and record. The frozen list named the M6
  and V5 nets that release 1.1's ECO route had reworked; this layout's
  route reworked seven other clock branches. The record failed on the
  trust mark's figures (12,924 synthesized cells against 12,454).
- psr_top ECO sign-off: frozen, clocks, levels, record, goals open. The
  frozen list named the cells that ECO b removes by their release 1.1
  names; the clock slew is the base's; levels failed on the hash
  partition's ECO report.

Commits 77f5134 and 83828e7 mend the flow for these (runs/top_routing.rst,
Release 1.2): each vertical channel gets an upper and a lower clock tap
region, a leaf buffer more than 40 um from its loads' centre moves to it,
a hold round follows the routed ECO's swap, and the ECO revisions' frozen
lists name the new base's cells and nets. Commit bfd0df2 changes the
Interface only.

Run rel-1.2b continues run rel-1.2 in a checkout of commit 83828e7 at the
same path, with the same build. It is not a release run. ``make signoff``
started at 18:21 UTC; its stages rerun where their inputs' content
changed, so the partitions, their ECO revisions and the top's synthesis,
floorplan and placement are run rel-1.2's, and the top ran again from its
clock tree. (A first continuation from commit 77f5134 stopped in the
top's routed ECO on a Tcl error of the new hold round, which 83828e7
mends.)

In that continuation the top's stages from the clock tree on ran (top to
GDS in 3,579 s), and its sign-off failed only on hold: -7.2 ps at SS on
six endpoints behind u_lane0/rd_data[44], which the single hold round
had left. That run was then stopped. Commit c5cca5f adds the second hold
round to the stage; the checkout moved to it, the two new steps
(5_11_eco_extract, 5_12_eco_hold) ran with the stage's commands on the
first round's output (copied to 5_10_eco_hold.odb, the name the stage now
gives it), the stage's checksum was written for the new recipe, and
``make final-psr_top`` finished the top. Commit 4e4326d gives the ECO
revision's top the same second round. From there the steps of
scripts/signoff_all.sh ran one by one, at the same cores:

   SIGNOFF OPEN  signoff run psr_top (--record)   30 passed, goals open
   pass  make flat-timing                          func +16.9 / +6.5 ps
   FAIL  make check-targets-psr_top                clock: 43.9 ps of due (listed)
   pass  make scan-flush-psr_top                   22 chains, 24,516 flops
   FAIL  make test-check-targets                   18 of 20 (listed)
   pass  make eco-revision-psr_top                 3970 s

and the ECO sign-offs of the partitions in the stopped continuation:
psr_lane_eco `SIGNOFF PASS` (30 passed), psr_hash_eco `SIGNOFF PASS` (30
passed, after its record was renewed by ``signoff run --record``, 29
passed). The ECO top's sign-off started at 21:28 UTC and had not ended
when this record was written; the ECO revision's own checks and the ECO
bench runs on the base did not run. The figures are in the README,
Release 1.2.

Release 1.1, next cut (runs rel-1.1b and rel-1.1c)
--------------------------------------------------

Commit ca74869 maps the top with ABC's area script (runs/top_cells.rst)
and changes nothing else. Run rel-1.1b is one ``make signoff`` of that
commit on a clean clone, with build/ a link to an empty folder, beside the
locked limits and bench, at the thread counts of run rel-1.1. It started
at 14:30:39 UTC and was stopped at 17:34 UTC, in the base checks, once
the top's ECO revision had failed::

   pass  psr_hash to GDS                                2577 s
   pass  psr_lane to GDS                                3998 s
   pass  ECO sources                                       4 s
   pass  psr_hash sign-off       psr_hash: PASS         1001 s
   pass  psr_lane sign-off       psr_lane: PASS         1173 s
   pass  psr_hash ECO to GDS                            2386 s
   pass  psr_lane ECO to GDS                            2648 s
   pass  psr_top to GDS                                 4549 s
   pass  psr_hash ECO sign-off   psr_hash_eco: PASS      963 s
   pass  psr_lane ECO sign-off   psr_lane_eco: PASS     1072 s
   FAIL  psr_top sign-off        psr_top: FAIL          1744 s
   FAIL  psr_top ECO to GDS                             1968 s
   FAIL  psr_top ECO sign-off    psr_top_eco: FAIL       233 s
   pass  flat timing                                     433 s
   pass  psr_lane targets                                 45 s
   pass  psr_lane scan flush                              52 s
   FAIL  psr_hash targets                                 37 s
   pass  psr_hash scan flush                              36 s

* The partitions and their ECO revisions have the figures of run rel-1.1
  (same placed cells, power, slack, IR drop and clock figures), and
  ``signoff run --release`` on each of the four passed (SIGNOFF PASS, 30
  passed each).
* psr_top: ``SIGNOFF FAIL psr_top (not signed off): 31 passed; failed:
  record``. The goals item passed: 13,543 placed cells (at most 14,000),
  54.515 mW (at most 70), the top's own cells 7.543 mW (at most 8.41),
  8,120 frame cycles. The record still held run rel-1.1's synthesized
  cells, cell area and wire length, which the area script moved by 10%,
  4% and 8%.
* psr_top ECO to GDS stopped in the ECO revision's design round with
  DPL-0033: a base wire buffer kept its larger size over another's base
  footprint (runs/eco_psr_top.rst, Base cells in place), so the ECO top
  was not built and its sign-off found no layout.
* flat timing passed on the base: func setup +16.9 ps at SS and hold
  +6.7 ps at FF, shift hold +9.4 ps at FF. psr_hash targets failed on the
  listed utilization (41.0%).

Run rel-1.1c continues run rel-1.1b in the same checkout and build. It is
not a release run, which is one ``make signoff`` from an empty build;
it carries the next cut's changes to the top's ECO revision and sign-off
through on rel-1.1b's results, step by step with the targets of
scripts/signoff_all.sh:

* At commit ee008ad (the mended fit test), ``make final-psr_top
  eco-sources`` and the top's ECO revision ran from 17:37 to 18:46 UTC.
  The stages compare their inputs' content, so the partitions kept their
  results; the base top reran its ECO rounds alone, since they share the
  changed script, to a final DEF, netlist and database byte-identical to
  rel-1.1b's. The ECO revision's final report read setup +15.1 ps at SS
  and hold +5.7 ps at FF.
* ``signoff run signoff/psr_top.toml --record`` on rel-1.1b's build (a
  copy of it, at commit ee008ad): SIGNOFF PASS, 31 passed, the record
  renewed (commit d8c2845). At that commit ``signoff run
  signoff/psr_top.toml --release``: ``SIGNOFF PASS psr_top: 32 passed``.
* ``signoff run signoff/psr_top_eco.toml --record`` from the ECO tree:
  30 passed, failed: frozen, on five removals of ECO b whose names the
  frozen list held from release 1.1's synthesis (runs/eco_psr_top.rst).
  Commit f40a9bd names the new base's cells and takes the record's
  psr_top_eco rows from this run; ``signoff run
  signoff/psr_top_eco.toml --release`` from the ECO tree of that commit
  then gave ``SIGNOFF PASS psr_top_eco: 32 passed`` (lock and antenna not
  applicable; the lock item, run from the checkout with ``--only lock``,
  passes as in run rel-1.1).
* The own checks on both revisions::

   FAIL  psr_top targets (run alone)                      listed
   pass  psr_top scan flush (run alone)
   FAIL  psr_hash targets                         49 s    listed
   pass  four-state simulation                    12 s
   FAIL  targets check fails on bad inputs       339 s    listed, 18 of 20
   pass  scan flush fails on a broken chain      135 s
   pass  four-state check fails on a fault        44 s
   pass  flat timing fails on a slow chain       347 s
   pass  ECO sites                                10 s
   pass  ECO sites check fails on a missing spare 23 s
   pass  ECO flat timing                         450 s
   pass  psr_lane ECO targets                     53 s
   pass  psr_lane ECO scan flush                  55 s
   FAIL  psr_hash ECO targets                     37 s    listed
   pass  psr_hash ECO scan flush                  34 s
   FAIL  psr_top ECO targets                     122 s    listed
   pass  psr_top ECO scan flush                  230 s
   pass  ECO four-state simulation                 9 s
   pass  ECO runs fail on the base                31 s

  The failures are the listed ones of run rel-1.1 with new figures: the
  partition pins come within 46.9 ps of due (46.7 ps in the ECO
  revision) against 25 ps, at a register skew of 63.1 ps (63.0 ps), and
  the hash partition fills 41.0% against 46% within 2 points. The
  targets check's test passes 18 of its 20 cases, its good-input cases
  for those two misses failing and every bad input failing as it should.
  ECO flat timing: func setup +19.4 ps at SS, hold +6.6 ps at FF, shift
  hold +9.1 ps at FF. The scan flush shifts 22 chains of 23,696 flops
  (23,678 in the ECO revision) from the top pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under --release
     - Setup (SS), hold (FF)
     - IR drop
     - Power
     - Placed cells
     - Clock latency, skew, port skew
   * - psr_top (rel-1.1b, record of d8c2845)
     - PASS, 32 passed (frozen, antenna not applicable)
     - +14.9 ps, +4.2 ps
     - 1.62%
     - 54.52 mW (own cells 7.54 mW)
     - 13,543
     - 613.5 ps, 63.1 ps, 28.4 ps
   * - psr_top, ECO a and b (rel-1.1c)
     - PASS, 32 passed (lock, antenna not applicable)
     - +15.1 ps, +5.7 ps
     - 1.62%
     - 54.48 mW (own cells 7.56 mW)
     - 13,622
     - 613.7 ps, 63.0 ps, 28.6 ps

The partitions' rows are those of run rel-1.1 below, as rel-1.1b's
``--release`` runs gave them. The one ``make signoff`` of commit f40a9bd
from an empty build, which would make this cut the release, has not run.

Release 1.1 (run rel-1.1)
-------------------------

Run rel-1.1 is one ``make signoff`` on a clean clone of commit 5deee87,
with build/ a link to an empty folder, started once and not restarted. The
clone sat beside the locked limits and the locked bench, so every base run
compared them. The lane's flow and its ECO ran at eight threads, the other
flows at four, sign-off at the cores that scripts/signoff_all.sh gives each
step, and from 22:32 the release runs of the finished levels ran beside it
at three to six cores. It started at 21:45:10 UTC and ended at 01:18:16
UTC, 3 h 33 min in all::

   pass  psr_hash to GDS                                2459 s
   pass  psr_lane to GDS                                3826 s
   pass  ECO sources                                       3 s
   pass  psr_hash sign-off       psr_hash: PASS          812 s
   pass  psr_lane sign-off       psr_lane: PASS          856 s
   pass  psr_hash ECO to GDS                            2042 s
   pass  psr_lane ECO to GDS                            2263 s
   pass  psr_top to GDS                                 4599 s
   pass  psr_hash ECO sign-off   psr_hash_eco: PASS      874 s
   pass  psr_lane ECO sign-off   psr_lane_eco: PASS      930 s
   FAIL  psr_top sign-off        psr_top: OPEN          1564 s
   pass  psr_top ECO to GDS                             2026 s
   pass  flat timing                                     394 s
   pass  psr_lane targets                                 49 s
   pass  psr_lane scan flush                              52 s
   FAIL  psr_hash targets                                 33 s
   pass  psr_hash scan flush                              33 s
   FAIL  psr_top targets                                 111 s
   pass  psr_top scan flush                              137 s
   pass  four-state simulation                             7 s
   FAIL  targets check fails on bad inputs               232 s
   pass  scan flush fails on a broken chain               99 s
   pass  four-state check fails on a fault                44 s
   FAIL  psr_top ECO sign-off    psr_top_eco: OPEN      1194 s
   pass  flat timing fails on a slow chain               299 s
   pass  ECO sites                                         7 s
   pass  ECO sites check fails on a missing spare         15 s
   pass  ECO flat timing                                 387 s
   pass  psr_lane ECO targets                             42 s
   pass  psr_lane ECO scan flush                          50 s
   FAIL  psr_hash ECO targets                             31 s
   pass  psr_hash ECO scan flush                          31 s
   FAIL  psr_top ECO targets                              95 s
   pass  psr_top ECO scan flush                          153 s
   pass  ECO four-state simulation                         8 s
   pass  ECO runs fail on the base                        23 s
   make signoff: 7 steps failed

The seven failed steps are all on listed items (signoff/pending):

* psr_top sign-off and psr_top ECO sign-off: ``SIGNOFF OPEN psr_top (not
  signed off): 31 passed; open: goals`` (and the same for psr_top_eco). The
  one goal missed is placed_cells, 14,637 and 14,684 against at most
  14,000 (psr_top:goals:placed_cells, psr_top_eco:goals:placed_cells). The
  other goals pass: power_mw 54.657 and 54.621 (at most 70),
  top_own_power_mw 7.6847 and 7.6966 (at most 8.41), bench_frame_cycles
  8120 (at most 8200) and die_area_um2 79840 (at most 79840).
* psr_hash targets and psr_hash ECO targets: utilization 41.0% after
  placement against 46% within 2 points (psr_hash_utilization).
* psr_top targets and psr_top ECO targets: register skew 79.0 ps against
  80 ps passes, but the partition pins come within 60.6 ps (60.5 ps) of
  due against 25 ps (psr_top_clock_pins, psr_top_eco_clock_pins).
* targets check fails on bad inputs: 18 of 20 cases; its two good-input
  cases that fail read the two misses above (test_check_targets_good),
  and every bad input fails as it should.

The top's route stopped in the stock global route step's repair with
GRT-0183, as in run s19, and the route stage routed again without
resistance-aware layer assignment (runs/top_routing.rst). The final DEF of
every base level is byte-identical to run s19's (psr_lane at eight threads
against run s18's at four), and so every figure below equals run s19's.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS), hold (FF)
     - IR drop
     - Power
     - Placed cells
     - Clock latency, skew, port skew
   * - psr_lane
     - PASS, 30 passed (frozen, antenna, levels, faults not applicable)
     - +31.7 ps, +9.5 ps
     - 0.64%
     - 10.27 mW
     - 21,187
     - 216.0 ps, 37.0 ps, 22.6 ps
   * - psr_lane, ECO a
     - PASS, 30 passed (lock, antenna, levels, faults not applicable)
     - +32.0 ps, +9.6 ps
     - 0.63%
     - 10.26 mW
     - 21,145
     - 216.4 ps, 37.3 ps, 22.8 ps
   * - psr_hash
     - PASS, 30 passed (frozen, antenna, levels, faults not applicable)
     - +41.1 ps, +10.8 ps
     - 0.54%
     - 5.89 mW
     - 13,875
     - 208.2 ps, 25.1 ps, 11.7 ps
   * - psr_hash, ECO b
     - PASS, 30 passed (lock, antenna, levels, faults not applicable)
     - +40.4 ps, +10.1 ps
     - 0.54%
     - 5.89 mW
     - 13,876
     - 208.5 ps, 25.3 ps, 12.3 ps
   * - psr_top
     - OPEN, 31 passed, goals open (frozen, antenna not applicable)
     - +15.5 ps, +3.2 ps
     - 1.50%
     - 54.66 mW (own cells 7.68 mW)
     - 14,637
     - 636.9 ps, 79.0 ps, 39.1 ps
   * - psr_top, ECO a and b
     - OPEN, 31 passed, goals open (lock, antenna not applicable)
     - +16.0 ps, +3.2 ps
     - 1.50%
     - 54.62 mW (own cells 7.70 mW)
     - 14,684
     - 636.9 ps, 79.0 ps, 39.2 ps

Flat timing (``make flat-timing``) passes in both modes at both corners:
func setup +17.1 ps at SS and hold +4.9 ps at FF, shift hold +4.9 ps at
FF; on the ECO revision +17.2 ps, +5.6 ps and +6.5 ps. The four-state
simulation passes in both reset orders on both revisions. The scan flush
shifts 22 chains of 23,696 flops from the top pins (23,678 in the ECO
revision), and every partition chain.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran once on each level's
final results of this run, into folders of their own, the partitions' and
the base top's beside the run and the ECO top's after it:

* psr_lane, psr_hash, psr_lane_eco and psr_hash_eco: ``SIGNOFF PASS``,
  30 passed each, with the same items and figures as the plain runs.
* psr_top: ``SIGNOFF FAIL psr_top (not signed off): 31 passed; failed:
  goals``. Under the release bars nothing may be open, so the listed
  placed_cells goal fails.
* psr_top_eco: ``SIGNOFF FAIL psr_top_eco (not signed off): 31 passed;
  failed: goals``, on the same goal (14,684 placed cells).

The release runs took about 10 minutes for each partition and 25 for
each top, most of it in drc.

``make handoff`` on the same build assembled every view of both
revisions, 18 files a level with their SHA-256 sums; SOURCES records the
verdict each was built with (PASS for the partitions, OPEN for the tops).
It wrote the top's views first, about 20 minutes at four threads.

Trial of release 1.1 on run s18's partitions (run s19)
------------------------------------------------------

Run s19 is ``make signoff`` of commit b04cde5 in the checkout of run s18,
with build/ a link to a copy of run s18's build. It is a trial of the
top's changes, not the release, which is one ``make signoff`` from an
empty build. The stages compare their inputs' content (flow/common/stage.py),
and every input of the partitions' stages and of their ECO revisions was
unchanged, so those kept run s18's results; the top ran again from its
clock tree stage, then the top's ECO revision, every sign-off and every
own check. Its first start (on commit b7d26b1, 15:21 UTC) stopped in the
top's global route with the router's GRT-0183 (the top's back-end record,
Split leaves on a copy of their driver); the run named here started at
18:05:06 UTC on commit b04cde5. Its steps up to the ECO revision's
sign-off::

   pass  psr_hash sign-off       psr_hash: PASS          959 s
   pass  psr_lane sign-off       psr_lane: PASS         1056 s
   pass  psr_top to GDS                                 4201 s
   pass  psr_hash ECO sign-off   psr_hash_eco: PASS     1853 s
   pass  psr_lane ECO sign-off   psr_lane_eco: PASS     2103 s
   FAIL  psr_top sign-off        psr_top: FAIL          2798 s
   pass  psr_top ECO to GDS                             3243 s
   pass  flat timing                                     357 s
   pass  psr_lane targets                                 43 s
   FAIL  psr_hash targets                                 33 s
   FAIL  psr_top targets                                 106 s
   pass  psr_top scan flush                              144 s
   pass  four-state simulation                             7 s
   FAIL  targets check fails on bad inputs               265 s
   pass  scan flush fails on a broken chain               94 s
   pass  four-state check fails on a fault                29 s
   FAIL  psr_top ECO sign-off    psr_top_eco: FAIL      1169 s
   pass  flat timing fails on a slow chain               274 s
   pass  ECO sites                                         6 s
   pass  ECO sites check fails on a missing spare         15 s
   pass  ECO flat timing
   pass  psr_lane ECO targets
   pass  psr_lane ECO scan flush
   FAIL  psr_hash ECO targets
   pass  psr_hash ECO scan flush
   FAIL  psr_top ECO targets
   pass  psr_top ECO scan flush
   pass  ECO four-state simulation
   pass  ECO runs fail on the base
   make signoff: 7 steps failed

It ended at 20:47:24 UTC (2 h 42 min). Steps that kept run s18's results
(the partitions to GDS, the ECO sources and the partitions' ECO
revisions, 4 to 5 s each) are left out above.

* **psr_top**: 30 items passed. Sign-off's port skew passes at 39.1 ps at
  SS against 47.15 ps (51.3 ps in run s18), 0 of 1,027 port registers
  over, so the split onto a copy of the leaf's driver closes it. Setup
  +15.5 ps at SS, hold +3.2 ps at FF, static IR drop 1.50%, clock slew
  40.1 ps at TT, no slew pin over, DRC and LVS pass; the chip draws
  54.66 mW and the top's own cells 7.68 mW. The goals item is open on the
  listed cell target, 14,637 placed cells against 14,000. Record failed:
  the cell area (2,232.9 um2) lay 2.1% over runs/signoff.csv, which held
  run top-s16-c's figures; ``signoff run signoff/psr_top.toml --only
  placement,routing,power,slack,goals --record`` on this build renewed
  them.
* **psr_top ECO revision**: 30 items passed: frozen with the list of the
  two changes alone (0 changes outside it; the repair rounds restored five
  base wire buffers whose new size did not fit, FLW-0971), equivalence
  (3,021 of 3,021 registers), setup +16.0 ps at SS, hold +3.2 ps at FF,
  port skew 39.2 ps, electrical, DRC and LVS. Goals is open on the cell
  target (14,684) and record failed on the cell area and on the setup
  slack recorded from run top-s16-c-eco (-3.4 ps); the same --record run
  from the ECO revision's tree renewed them.
* **Own checks**: flat timing passes (func setup +17.1 ps at SS, hold
  +4.9 ps at FF; ECO revision +17.2 ps and +5.6 ps). The psr_hash and psr_top targets and the good cases of
  the targets check's own test fail for the listed utilization and clock
  pin target: the register skew is 79.0 ps at SS against the check's
  80 ps, and the partition pins come within 60.6 ps of due (u_hash, early
  at SS), since the route without resistance-aware layers put the top's
  registers 15.9 ps later at SS (636.9 ps against 621.0 ps) where the
  partitions' pins stayed (60.5 ps in the ECO revision). The psr_lane
  targets and every scan flush, four-state check and test of a bad input
  but the targets check's good cases pass on both revisions.

The top's route took the fallback of commit b04cde5: the stock step
stopped with GRT-0183 (log kept as 5_1_grt_resistance_aware.log) and ran
again without resistance-aware assignment; its repair ended at +0.5 ps of
setup, the routed timing round at +15.5 ps.

**Lane at eight threads (run lane8-s19).** In a separate clone of commit
b04cde5 with the lane at eight threads (commit 5e6394c), the lane took
70 min to GDS and views (144 min at four in run s18; detailed route 48
min) and its ECO revision 46 min (78 min). Both final DEFs are byte for
byte run s18's, and both sign-offs pass with run s15's figures (10.27 mW,
+31.7 / +9.5 ps; ECO a 10.26 mW, +32.0 / +9.6 ps). With it, make signoff's
longest chain is shorter by about 1 h 45 min.

Trial of release 1.1 (run s18)
------------------------------

Run s18 is one ``make signoff`` on a clean clone of commit 65a68a3, with
build/ a link to an empty folder, started once and not restarted, beside
the locked limits. It is a trial, not the release: it started at 07:46:58
UTC and ended at 13:18:26 UTC (5 h 31 min) with 8 of its 36 steps failed::

   pass  psr_hash to GDS                                3752 s
   pass  psr_lane to GDS                                8633 s
   pass  ECO sources                                       4 s
   pass  psr_hash sign-off       psr_hash: PASS          923 s
   pass  psr_lane sign-off       psr_lane: PASS         1079 s
   pass  psr_hash ECO to GDS                            2685 s
   pass  psr_top to GDS                                 4550 s
   pass  psr_lane ECO to GDS                            4694 s
   pass  psr_hash ECO sign-off   psr_hash_eco: PASS      994 s
   pass  psr_lane ECO sign-off   psr_lane_eco: PASS     1159 s
   FAIL  psr_top sign-off        psr_top: FAIL          2055 s
   pass  psr_top ECO to GDS                             3346 s
   pass  flat timing                                     495 s
   pass  psr_lane targets                                 58 s
   pass  psr_lane scan flush                              61 s
   FAIL  psr_hash targets                                 47 s
   pass  psr_hash scan flush                              42 s
   FAIL  psr_top targets                                 125 s
   pass  psr_top scan flush                              153 s
   pass  four-state simulation                             8 s
   FAIL  targets check fails on bad inputs               388 s
   pass  scan flush fails on a broken chain              138 s
   FAIL  psr_top ECO sign-off    psr_top_eco: FAIL      1565 s
   pass  four-state check fails on a fault                53 s
   FAIL  flat timing fails on a slow chain               385 s
   pass  ECO sites                                         9 s
   pass  ECO sites check fails on a missing spare         17 s
   pass  ECO flat timing                                 531 s
   pass  psr_lane ECO targets                             59 s
   pass  psr_lane ECO scan flush                          74 s
   FAIL  psr_hash ECO targets                             47 s
   pass  psr_hash ECO scan flush                          48 s
   FAIL  psr_top ECO targets                             165 s
   pass  psr_top ECO scan flush                          263 s
   pass  ECO four-state simulation                        11 s
   pass  ECO runs fail on the base                        34 s
   make signoff: 8 steps failed

The partitions and their ECO revisions are at ``SIGNOFF PASS`` with the
figures of run s15 (the flows repeat exactly at four threads): psr_lane
10.27 mW, 21,187 placed cells, setup +31.7 ps at SS and hold +9.5 ps at FF;
psr_hash 5.89 mW, 13,875 cells, +41.1 / +10.8 ps. The failed steps:

* **psr_top sign-off**: clocks failed on port skew at SS, 51.3 ps against
  47.15 ps (g_stream[0].u_pin.hash_valid at 672.3 ps against a mean of
  621 ps, 2 of 1,027 port registers over), and goals is open on the
  listed cell target (14,511 placed cells against 14,000). Every other
  item passed: setup +13.6 ps at SS, hold +3.5 ps at FF, static IR drop
  1.62%, 54.71 mW for the chip and 7.73 mW for the top's own cells. The
  register's leaf, clknet_leaf_20_clk_tap_north_2_clk (7 loads over
  60.4 um), was split at a 40.9 um gap, and the split's BUFx6f stage
  (35.9 ps at SS) put its registers after the others (the top's back-end
  record, Views with input slew tables and the partitions' derates).
* **psr_top ECO sign-off**: the same port skew (54.0 ps), the open cell
  target (14,573), and frozen, whose list of cells that the legalizer
  moves named those of run top-s16-c-eco. The list now names the five
  cells that moved in this run (wire6136, wire6137, wire6144, wire6156,
  wire6157), and ``signoff run signoff/psr_top_eco.toml --only frozen`` on
  this run's ECO revision passes with it. Setup (+10.5 ps), hold, the
  electrical item and every other item passed.
* **flat timing fails on a slow chain**: 7 of its 8 cases passed; the
  truncated SPEF was cut at half its bytes, inside a line, so the stitch
  failed on that line instead of at the end of a net, and the case asked
  for the latter message. The case now cuts at a line boundary, and
  ``make test-flat-timing`` on this run's build passes 8 of 8.
* **psr_hash targets** and its ECO twin: the listed utilization (41.0%
  against 46%, signoff/pending psr_hash_utilization).
* **psr_top targets**, its ECO twin, and the good case of the targets
  check's own test: the listed clock pin target, 44.8 ps of due against
  25 ps (psr_top_clock_pins), and in this run also the register skew,
  89.2 ps at SS against the check's 80 ps, which the split leaves'
  extra stage causes as it does the port skew.

Flat timing passes on both revisions with the derate-corrected views: func
setup +14.7 ps at SS and hold +6.7 ps at FF on the base (run top-s17-f had
missed setup by 10.6 ps), +10.5 ps and +6.7 ps on the ECO revision; shift
passes.

Release 1.0 (run rel-1.0)
-------------------------

Run rel-1.0 is one ``make signoff`` on a clean clone of commit ded4829,
with build/ a link to an empty folder, started once and not restarted. The
clone sat beside the locked limits, so every base run compared them. Each
flow ran at four threads, sign-off at the cores that scripts/signoff_all.sh
gives each step, and from 08:15 the release runs of the finished levels
ran beside it at three and four cores. It started at 07:45:11 UTC and
ended at 12:31:03 UTC, 4 h 46 min in all::

   pass  psr_hash to GDS                                1599 s
   pass  psr_lane to GDS                                5525 s
   pass  ECO sources                                       5 s
   pass  psr_hash sign-off       psr_hash: PASS         1018 s
   pass  psr_lane sign-off       psr_lane: PASS         1095 s
   pass  psr_hash ECO to GDS                            1528 s
   pass  psr_top to GDS                                 4419 s
   pass  psr_lane ECO to GDS                            4984 s
   pass  psr_hash ECO sign-off   psr_hash_eco: PASS     1303 s
   pass  psr_lane ECO sign-off   psr_lane_eco: PASS     1424 s
   pass  psr_top sign-off        psr_top: PASS          2382 s
   pass  psr_top ECO to GDS                             3207 s
   pass  flat timing                                     521 s
   pass  psr_lane targets                                 67 s
   pass  psr_lane scan flush                              68 s
   pass  psr_hash targets                                 52 s
   pass  psr_hash scan flush                              47 s
   FAIL  psr_top targets                                 144 s
   pass  psr_top scan flush                              224 s
   pass  four-state simulation                            10 s
   FAIL  targets check fails on bad inputs               346 s
   pass  psr_top ECO sign-off    psr_top_eco: PASS      1600 s
   pass  scan flush fails on a broken chain              149 s
   pass  four-state check fails on a fault                50 s
   pass  flat timing fails on a slow chain               430 s
   pass  ECO sites                                        10 s
   pass  ECO sites check fails on a missing spare         23 s
   pass  ECO flat timing                                 560 s
   pass  psr_lane ECO targets                             66 s
   pass  psr_lane ECO scan flush                          73 s
   pass  psr_hash ECO targets                             77 s
   pass  psr_hash ECO scan flush                          53 s
   FAIL  psr_top ECO targets                             155 s
   pass  psr_top ECO scan flush                          260 s
   pass  ECO four-state simulation                        11 s
   pass  ECO runs fail on the base                        35 s
   make signoff: 3 steps failed

Every level of both revisions is at ``SIGNOFF PASS``. The three failed
steps are the project's own clock target at the partition pins of the
base top (33.8 ps against 25 ps) and of the ECO top (34.0 ps), and the
good-input case of that check's test, which reads the base top. Each is
listed in signoff/pending. The flows took longer than in run rel-3
(psr_top to GDS 4,419 s against 3,270 s), because the partitions' ECO
stages, their sign-off and the release runs shared the 15 cores with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS), hold (FF)
     - IR drop
     - Power
     - Placed cells
     - Clock latency, skew, port skew
   * - psr_lane
     - PASS, 30 passed (frozen, antenna, levels, faults not applicable)
     - +22.6 ps, +8.5 ps
     - 0.91%
     - 22.6 mW
     - 20,471
     - 221.7 ps, 32.5 ps, 21.3 ps
   * - psr_lane, ECO a
     - PASS, 30 passed (lock, antenna, levels, faults not applicable)
     - +24.9 ps, +8.2 ps
     - 0.91%
     - 22.5 mW
     - 20,432
     - 222.2 ps, 32.4 ps, 21.2 ps
   * - psr_hash
     - PASS, 30 passed (frozen, antenna, levels, faults not applicable)
     - +42.5 ps, +10.0 ps
     - 0.68%
     - 14.6 mW
     - 15,923
     - 222.4 ps, 53.4 ps, 32.7 ps
   * - psr_hash, ECO b
     - PASS, 30 passed (lock, antenna, levels, faults not applicable)
     - +42.4 ps, +10.0 ps
     - 0.68%
     - 14.6 mW
     - 15,924
     - 222.6 ps, 53.3 ps, 32.7 ps
   * - psr_top
     - PASS, 32 passed (frozen, antenna not applicable)
     - +15.4 ps, +3.3 ps
     - 1.64%
     - 113.2 mW
     - 15,641
     - 606.4 ps, 57.6 ps, 31.3 ps
   * - psr_top, ECO a and b
     - PASS, 32 passed (lock, antenna not applicable)
     - +14.8 ps, +3.4 ps
     - 1.64%
     - 113.2 mW
     - 15,698
     - 606.4 ps, 57.6 ps, 31.3 ps

The ECO configurations ran from the patched tree in build/eco/sources/ab,
where no locked limits lie beside the tree, so their lock item reads "not
applicable". ``signoff run signoff/LEVEL_eco.toml --only lock`` in the
clone passed for each of the three. The ECO levels' frozen check found no
change to ports, pins, pin order, outline, placement or clock tree beyond
the listed exceptions, and counted 1, 40, 0 and 0 cells added, removed,
resized and moved in the lane (528 nets rerouted), 1, 0, 0, 0 in the hash
partition (60 nets) and 67, 10, 19, 8 at the top (190 nets). The figures
of every level equal those of runs rel-3, lane-eco-a-6, hash-eco-b-2 and
top-eco-ab-4, apart from the top's mutant score, which the extended bench
runs raised from 86.7% to 90.0% (27 of 30).

Own checks of run rel-1.0:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - Flat timing
     - pass: func setup +15.4 ps (SS), hold +5.1 ps (FF); shift hold +5.1 ps (FF)
     - pass: func setup +14.8 ps (SS), hold +5.0 ps (FF); shift hold +5.0 ps (FF)
   * - psr_lane targets
     - pass: utilization 47.7%, SLVT 8.7%, 238 pins, insertion 197.8 ps, skew 32.5 ps
     - pass: utilization 47.7%, SLVT 8.7%, 238 pins, insertion 198.2 ps, skew 32.4 ps
   * - psr_hash targets
     - pass: utilization 45.9%, SLVT 23.4%, 550 pins, insertion 190.5 ps, skew 53.4 ps
     - pass: utilization 45.9%, SLVT 23.4%, 550 pins, insertion 190.6 ps, skew 53.3 ps
   * - psr_top targets
     - FAIL: channels (11.904 um widest), SLVT (0%) and pins (670) pass; partition pins within 33.8 ps of due against 25 ps, register skew 57.6 ps against 80 ps
     - FAIL: the same, partition pins within 34.0 ps of due
   * - Scan flush
     - pass: 4,608 and 2,256 flops in the partitions, 22 chains and 23,696 flops from the top's pins
     - pass: 4,601 and 2,257 flops in the partitions, 22 chains and 23,678 flops from the top's pins
   * - Four-state simulation
     - pass in both reset orders
     - pass in both reset orders
   * - Tests on bad inputs
     - scan flush, four-state, flat timing and ECO sites pass; the targets check's test passes 19 of 20 and fails its good-input case on the same 33.8 ps
     - each of the 5 ECO bench runs fails on the base RTL

``signoff run signoff/NAME.toml --release`` ran once on each of the six
levels' results of this run, into folders of their own, the ECO ones from
build/eco/sources/ab. Every one is at ``SIGNOFF PASS`` under the release
bars, with the same items and figures as the plain run. ``make handoff``
on the clone then assembled 18 files for each level of both revisions,
each folder complete with its SHA256SUMS, and ``sha256sum -c`` passed in
all six.

Base revision (run rel-3)
-------------------------

Run rel-3 is one ``make signoff`` on a clean clone of commit da240dc, with
build/ a link to an empty folder, started once and not restarted. Each
flow ran at four threads (NUM_CORES and TOP_THREADS at their defaults), the
two partitions side by side, and sign-off ran at six cores a partition and
eight at the top. It started at 18:46:51 UTC and ended at 22:01:44 UTC,
3 h 15 min in all.

::

   pass  psr_hash to GDS                          1798 s
   pass  psr_lane to GDS                          5350 s
   pass  psr_hash sign-off    psr_hash: PASS       418 s
   pass  psr_lane sign-off    psr_lane: PASS       438 s
   pass  psr_top to GDS                           3270 s
   pass  psr_top sign-off     psr_top: PASS       1130 s
   pass  flat timing                               271 s
   pass  psr_lane targets, scan flush               92 s
   pass  psr_hash targets, scan flush               65 s
   FAIL  psr_top targets                           102 s
   pass  psr_top scan flush                        155 s
   pass  four-state simulation                      10 s
   FAIL  targets check fails on bad inputs         346 s
   pass  scan flush fails on a broken chain        121 s
   pass  four-state check fails on a fault          40 s
   pass  flat timing fails on a slow chain         283 s
   pass  ECO sites, and its failure on a missing spare  20 s
   make signoff: 2 steps failed

Every level is at ``SIGNOFF PASS``. The two failed steps are the project's
own clock target at the top and the same figure in the good-input case of
that check's test, both listed in signoff/pending.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - IR drop
     - Power
     - Placed cells
     - Clock latency, skew, port skew
   * - psr_lane
     - PASS, 29 checks passed (lock, frozen, antenna, levels, faults not applicable)
     - +22.6 ps, +8.5 ps
     - 0.91%
     - 22.6 mW
     - 20,471
     - 221.7 ps, 32.5 ps, 21.3 ps
   * - psr_hash
     - PASS, 29 checks passed (the same five not applicable)
     - +42.5 ps, +10.0 ps
     - 0.68%
     - 14.6 mW
     - 15,923
     - 222.4 ps, 53.4 ps, 32.7 ps
   * - psr_top
     - PASS, 31 checks passed (lock, frozen, antenna not applicable)
     - +15.4 ps (SS), +3.3 ps (FF)
     - 1.64%
     - 113.2 mW
     - 15,641
     - 606.4 ps, 57.6 ps, 31.3 ps

At the top LVS passes 7 of 7 items, wells included, now that the top
places the partitions' LVT tap (see Top back end, LVS wells), DRC has no
violation, mutants are caught at 86.7% (95.0% in control) and coverage is
99.4% of lines and 99.0% of branches. Each partition has no DRC violation
and passes LVS.

The clone sat where no locked limits lie beside the checkout, so the lock
item of each run reads "not applicable". The limits files are those of
commit da240dc, and ``signoff run --only lock`` on each level of the
project's own checkout, where the locked limits are found, passes. Every
level's outline meets its die-area goal (12,624, 8,441 and 79,840 um2).

The partitions' routed DEFs are byte for byte those of the partition runs
recorded before (lane-final-2, hash-final-3). The top's routed DEF equals
run top-19's apart from the master of its 8,634 taps (now LVT) and the Vt
of 36,604 of its 62,409 filler and decap cells, which the filler step now
takes in LVT beside the LVT taps. Its slack, skew and power figures equal
run top-19's.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass: func setup +15.4 ps (SS), hold +11.3 ps (SS) and +5.1 ps (FF); shift hold +14.7 ps (SS) and +5.1 ps (FF)
   * - psr_lane targets
     - pass: utilization 47.7%, SLVT 8.7%, 238 pins, insertion 197.8 ps at SS, skew 32.5 ps
   * - psr_hash targets
     - pass: utilization 45.9%, SLVT 23.4%, 550 pins, insertion 190.5 ps at SS, skew 53.4 ps
   * - psr_top targets
     - FAIL: channels (11.904 um widest), SLVT (0%) and pins (670) pass; clock fails on the partition pins, within 33.8 ps of due against 25 ps, with register skew 57.6 ps against 80 ps
   * - Scan flush
     - pass on every level: psr_top 22 chains and 23,696 flops from the top's pins
   * - Four-state simulation
     - pass in both reset orders
   * - Tests of the own checks on bad inputs
     - scan flush, four-state, flat timing and ECO sites pass; the targets check's test passes 19 of 20 cases and fails its good-input case on the same 33.8 ps
   * - ECO sites
     - pass

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran once on each level's final
results of this run, into folders of their own. The partitions are at
``SIGNOFF PASS`` under the release bars too, with the same items and
figures as the plain runs: the bars add nothing that these levels miss.
psr_top is at ``SIGNOFF PASS`` under the release bars as well (31 checks
passed, lock, frozen and antenna not applicable), with the same items and
figures.
The release run adds one note, to the faults check::

   note: the project is over 3 GB, so its copies lack 176 built files of
   over 1 MB; a fault's needs = [paths] adds some

The faults check still passed, since the planted fault
(tests/faults/decision_bound.patch) fails the bench without those files.
A later fault that needs a built file must name it under needs. The release runs took about 10, 9 and 27 minutes (lane,
hash partition, top), most of it in drc.

ECO revision's steps on run rel-3's build
-----------------------------------------

Run eco-trial-1 took the ECO revision's steps of ``make signoff`` from an
empty ECO folder, on the clean clone of run rel-3 brought to commit
1be3bdd, whose base stages were kept because their inputs had not
changed. The steps ran as scripts/signoff_all.sh runs them, at four
threads a flow, from 04:02 to 06:05 UTC::

   pass  ECO sources                                3 s
   pass  psr_hash ECO to GDS                      932 s
   pass  psr_lane ECO to GDS                     3096 s
   pass  psr_hash ECO sign-off   psr_hash_eco: PASS   713 s
   pass  psr_lane ECO sign-off   psr_lane_eco: PASS   783 s
   pass  psr_top ECO to GDS                      2005 s
   pass  psr_top ECO sign-off    psr_top_eco: PASS   1342 s
   pass  ECO flat timing                          383 s
   pass  psr_lane, psr_hash ECO targets, scan flush  178 s
   FAIL  psr_top ECO targets                      124 s
   pass  psr_top ECO scan flush                   168 s
   pass  ECO four-state simulation                  9 s
   FAIL  ECO runs fail on the base                  1 s

The ECO top's targets miss only the clock target of the partition pins
(34.0 ps against 25 ps, pending row psr_top_eco_clock_pins). The test of
the ECO runs on the base RTL stopped because it wrote its log into
build/ci, which only CI makes. It now makes the folder, and run alone on
that build it passed with every one of the five ECO runs failing on the
base RTL.

The netlists and parasitics of all three ECO levels are the same, byte
for byte apart from the SPEF's date, as those of runs lane-eco-a-6,
hash-eco-b-2 and top-eco-ab-4 in the project's own build, so the stages
repeat from an empty ECO folder. ``signoff run --release`` on those three
runs' results passed at every level (psr_lane_eco 30 passed, psr_hash_eco
30 passed, psr_top_eco 32 passed, each with nothing open).

The whole ``make signoff`` with both revisions has not run from an empty
build yet. From these times it should take about 3 h 50 min, because the
partitions' ECO stages run beside the base top and the base revision's own
checks beside the ECO top's sign-off.

Open after run rel-3
--------------------

* The top's clock to its partition pins misses the project's 25 ps target
  at 33.8 ps (pending row psr_top_clock_pins, three attempts recorded in
  Top back end).
* The targets check's good-input test case fails on the same figure
  (pending row test_check_targets_good).
* The ECO revisions are not built on the routed databases.
