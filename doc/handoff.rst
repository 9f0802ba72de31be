Hand-off
========

Caruaru-PSR is delivered as three hardened levels: psr_lane, which is
placed four times, psr_hash and the top, psr_top, which holds them. Each
level is delivered in two revisions, the base revision and the ECO revision,
and every view of a level comes from the same routed database.

Building the hand-off
---------------------

You build the hand-off from the repository with::

    make handoff

It runs ``make handoff-base`` and ``make handoff-eco``, which you can also
run alone. Each assembles the final results of one revision into
build/handoff/REVISION/LEVEL, where REVISION is ``base`` or ``eco``. The
base revision is read from build/psr_lane, build/psr_hash, build/psr_top
and its sign-off runs in build/signoff. The ECO revision is read from
build/eco/psr_lane, build/eco/psr_hash, build/eco/psr_top and its sign-off
runs in build/eco/signoff. The target runs no step of the flow. It only
writes the top's LEF and Liberty files (``make views-psr_top``) when they
are missing or older than their inputs, and the netlists with power pins.

A level is accepted only when all of the following hold:

* every view in the table below exists,
* the final stage's stamp is newer than the final database, GDS, netlist
  and SPEF, so the level is not being rebuilt,
* the LEF and Liberty files are newer than the final database,
* the level's sign-off run read exactly the delivered database, GDS and
  SDC files (their SHA-256 sums are in its report).

Otherwise the target lists what is missing or wrong, writes it to MISSING
or FAULTS in the level's folder, leaves out SHA256SUMS and fails. A folder
that holds SHA256SUMS is complete, and you can check it with
``sha256sum -c SHA256SUMS``.

Views
-----

Every level folder holds the following files, with LEVEL replaced by
psr_lane, psr_hash or psr_top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Taken from
   * - LEVEL.odb
     - Routed OpenROAD database
     - The flow's 6_final.odb
   * - LEVEL.gds
     - Layout. The top's GDS holds the partitions' GDS.
     - The flow's 6_final.gds
   * - LEVEL.v
     - Netlist without power pins
     - The flow's 6_final.v
   * - LEVEL.pg.v
     - Netlist with VDD and VSS pins
     - Written from the database by OpenROAD (``write_verilog
       -include_pwr_gnd``)
   * - LEVEL.spef
     - Parasitics of the flow's extraction
     - The flow's 6_final.spef
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - Parasitics of sign-off's extraction, one file per corner
     - The sign-off run's parasitics
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - Constraints of the functional and the scan shift mode
     - constraints/
   * - LEVEL.lef
     - Abstract with the outline, the pins and the occupied layers
     - The level's views
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - Timing model, one file per corner
     - The level's views
   * - psr_lane_pins.txt, psr_hash_pins.txt, psr_top.pins
     - Pin file of the level
     - flow/
   * - runs.csv, signoff.csv
     - Runs table and the figures of the sign-off runs
     - runs/
   * - SOURCES
     - Origin of every file, the repository commit and the sign-off verdict
     - Written by the target
   * - SHA256SUMS
     - SHA-256 sum of every other file
     - Written by the target

Both netlists leave out fillers, taps and decaps. The top's netlists hold
psr_lane and psr_hash as cells, so you read them together with the
partitions' netlists or their Liberty files.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty file
     - Supply
     - Temperature
   * - SS
     - LEVEL_slow.lib
     - 0.63 V
     - 100 C
   * - TT
     - LEVEL_typical.lib
     - 0.70 V
     - 25 C
   * - FF
     - LEVEL_fast.lib
     - 0.77 V
     - 0 C

Sign-off extracts every corner with the one set of RC rules that the ASAP7
platform provides, so LEVEL_SS.spef, LEVEL_TT.spef and LEVEL_FF.spef are identical.
They hold the same parasitics as LEVEL.spef and differ from it only in the
date line.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Test inputs
   * - func
     - LEVEL_func.sdc
     - clk at 943 ps, ring_clk at 20 ns
     - test_mode and scan_en low
   * - shift
     - LEVEL_shift.sdc
     - clk and ring_clk at 10 ns
     - test_mode and scan_en high

The LEF and Liberty files of every level are written from the final
database and its SPEF with LEVEL_views.sdc, which reads LEVEL_func.sdc
without its input drivers, so the Liberty files are of the functional mode
only. The clock's source latency is set to zero in them, because the
instantiating level adds its own. Time shift mode from the netlists, the
SPEF and LEVEL_shift.sdc.

The SDC files read the sign-off command's sdc.tcl, which sets the port
delays against the layout's mean clock arrival, so you need that command's
installation to read them in OpenROAD or OpenSTA.

ECO revision
------------

The ECO revision holds both functional ECOs on the routed databases of the
base revision. Macros, power grid, clock tree and pins are frozen, so every
LEF has the same outline and pins as in the base revision, and the SDC and
pin files are unchanged. The ports of psr_top do not change. The behaviour
at the ports and registers changes as given in Interface, ECO revision:

* ECO a: when a commit and a scanout read meet on one lane bank, the read
  wins while the composer's credit count of two cycles earlier is below two.
* ECO b: a write of CTRL with bit 15 (force_changed) set requests a forced
  frame, in which every well-formed tile reports changed and rewrites its
  hash and block codes.

Each ECO uses spare input 0 of its partitions. The other spare inputs stay
tied low.

.. list-table::
   :header-rows: 1

   * - Partition
     - Port
     - Carries in the ECO revision
   * - psr_lane (all four)
     - spare_in[0]
     - credits_low of the top, 1 when the credit count of the previous
       cycle is below two
   * - psr_hash
     - spare_in[0]
     - refresh_pulse of the top, a one-cycle pulse that sets the force
       request

The ECOs add the following registers. In each lane the lost-grant counts
of the four bank arbiters (two registers each) are removed, because
scanout_first now comes from credits_low.

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - Clock
     - Reset value
     - ECO
   * - credits_low
     - psr_top
     - clk
     - 0
     - a
   * - credits_low
     - psr_lane
     - clk
     - 0
     - a
   * - CTRL[15] force_changed
     - psr_top, ring node
     - ring_clk
     - 0
     - b
   * - refresh_request
     - psr_top, ring node
     - ring_clk
     - 0
     - b
   * - Acknowledge synchronizer, two stages
     - psr_top, ring node
     - ring_clk
     - none
     - b
   * - Request synchronizer, two stages
     - psr_top
     - clk
     - none
     - b
   * - refresh_acknowledge
     - psr_top
     - clk
     - 0
     - b
   * - refresh_pulse
     - psr_top
     - clk
     - 0
     - b
   * - refresh
     - psr_hash
     - clk
     - 0
     - b

The new registers join the existing clock leaves and scan chains, so the
chain count and the scan pins do not change. Their next values and the
latencies of the force request are given in Specification, ECO revision.

Changes in release 1.1
----------------------

Release 1.1 keeps every port, pin file, outline, SRAM placement, clock,
mode and port budget of release 1.0. What changes for chip integration:

* Each SRAM's clock passes through a clock gate of its own (an ICG cell
  inside psr_sram), enabled by the SRAM's chip enable. The gate stands
  beside the SRAM's clock pin on the partition's register tree, so the
  SRAM is clocked only in the cycles that access it. test_mode holds every
  gate open, so an SRAM test at the SoC level must hold test_mode high or
  drive the SRAM's enable. rd_out keeps the last word read between
  accesses.
* The hash partition gates its input entries, bank read data registers,
  compare slots and update queue entries, 44 clock gates in all after the
  flow's split. Their test input is held high by test_mode, as every other
  gate's.
* The partitions' clock trees use smaller SLVT buffers. Their insertion
  delays at SS stay within 15 ps of 200 ps (see Targets in the README),
  and the top delivers each partition's clock pin by its own view.
* The partitions' and the top's hold repair use the kit's delay cell
  HB4xp67 (RVT) besides BUFx2. The top's scan chains follow its clock
  leaves; the order of each chain is in scan_chains_clock.txt of the top's
  results, as in the partitions.
* The top's tree below its taps uses BUFx12f without dummy loads, long
  leaves are split, and the top is routed with resistance-aware layer
  assignment.
* Power in the workload (TT, release run rel-1.1): psr_lane 10.27 mW
  against 22.55 mW in release 1.0, psr_hash 5.89 mW against 14.59 mW, the
  whole chip 54.66 mW against 113.2 mW and the top's own cells 7.68 mW
  against 8.41 mW. The SRAMs' figures rest on their abstract view, which
  charges the clock pin's energy on every edge with no condition on the
  enable, so the saving of the SRAM gates is an estimate. An SRAM whose
  clock energy depends on its enable would save part of it inside, and
  the gate would then save less.
* The top's clock reaches the partition pins within 60.6 ps of their due
  time in release 1.1 (33.8 ps in release 1.0); sign-off's port skew
  (39.1 ps against 47.15 ps) and flat timing across every boundary pass.

Changes in releases 1.2 and 1.3
-------------------------------

Releases 1.2 and 1.3 keep every port, pin file, outline, SRAM placement,
clock, mode and port budget of release 1.1. What changes for chip
integration:

* renderK_ready is low from the clk edge after rst_n falls, also when
  rst_n falls between two edges, so no render beat is taken in a reset
  (Interface, Render streams).
* After a core reset, a tile reports changed until its stream's tiles up
  to it have been rewritten, so the first frames after a reset may report
  more changed tiles than the picture holds (Specification, Reset and
  force).
* dsi_valid is high for the 90 beats of every line in 90 consecutive
  cycles, in both revisions (Interface, Scanout stream). In release 1.3
  the composer keeps four answer entries a lane and issues every scanout
  read of a line, but the first read of a line that waited for its credit,
  at least nine cycles before its first beat is due (Specification,
  Scanout composer); release 1.2 kept six entries a lane.
* The ring's answers during and after a reset, the time from a frame's
  last beat to status_done and the time from a commit to scanout are
  bounded in the Interface.

Estimates
---------

* The SRAM (fakeram_256x128) has a typical Liberty view only, which the
  constraints derate by 10% (0.90 early, 1.10 late) in every mode and at
  every corner. Every timing and power figure that passes through an SRAM
  is therefore an estimate. The PDK provides no layout for it, so its cells
  are empty in every GDS, and the power grid is judged with each SRAM taken
  as 1.2 mW.
* A partition's Liberty file holds one delay for each arc, close to its
  latest path. psr_top derates the partitions' arcs early by 0.86, but an
  output behind several registers can be earlier still. Judge hold across
  a partition boundary from the netlists and SPEF, as flat timing does.
* One set of RC rules serves all three corners, so the SPEF files carry no
  wire variation between corners.

Open items
----------

* Release 1.3 (commit 3cfaada, run rel-1.3c) is signed off: every level
  of both revisions is at ``SIGNOFF PASS``, also under the release bars.
  The project's own checks miss the items listed since release 1.2: the
  hash partition's utilization, both tops' partition clock pins and two
  cases of the targets check's own test. The README gives the
  figures.
* Release 1.2 (commit c33f2d5, run rel-1.2c): psr_lane, psr_hash and
  their ECO revisions are at ``SIGNOFF PASS``. psr_top is at ``SIGNOFF
  OPEN`` on the goal of at most 14,000 placed cells (15,914), and its ECO
  revision on that goal (16,057) and on its own cells' power (8.42 mW
  against at most 8.41 mW), so release 1.2 is not signed off.
* Release 1.1 (commit 5deee87, run rel-1.1): psr_lane, psr_hash and
  their ECO revisions are at ``SIGNOFF PASS``, also under the release
  bars. psr_top and its ECO revision pass every sign-off item but the goal
  of at most 14,000 placed cells (14,637 and 14,684), a listed miss after
  three attempts, so their verdict is ``SIGNOFF OPEN`` and not signed off;
  their views are complete and built from the same run. Own targets
  missed and listed: the top's clock at the partition pins (above) and
  the hash partition's utilization (41.0% of its free core against 46%).
  SOURCES gives the verdict that each folder was built with.
* Release 1.0 (commit ded4829, run rel-1.0) is at ``SIGNOFF PASS`` at
  every level of both revisions, with one own target listed: the top
  delivered the partition clock pins within 33.8 ps of their due time
  against 25 ps (34.0 ps in the ECO revision).
* The top has 14,637 standard cells in release 1.1 (15,641 in release
  1.0) against a plan of about 10,000.
* The top's clk chain holds 2,900 flops and sets the shift length.
* A cycle model of one hash bank shows that two streams that send 2-beat
  malformed tiles a cycle apart can hold off a third stream's compare read
  for as long as they go on. The tile is then reported changed, which the
  specification allows. It was not seen at the ports.
* The hash partition's ECO netlist is proved by the equivalence check
  against the base synthesis with the cones of its two changed registers
  from the patched RTL's synthesis, and by the rtl check against the
  patched RTL, in which 127 CRC compare points rest on random runs as in
  the base.
