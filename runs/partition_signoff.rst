Sign-off of the partitions
==========================

Each partition was taken to GDS with ``make final-psr_lane`` and ``make
final-psr_hash`` and judged by ``signoff run signoff/LEVEL.toml -j 4 --out
build/signoff/LEVEL``, with four threads a run and the levels overlapping. The
last run of each level added ``--record``, which wrote its figures to
``runs/signoff.csv``.

Results
-------

The partitions were rebuilt from synthesis after the last RTL changes
before the freeze (the lane's reset register and the checks' arming flags)
and judged again with ``--record``. Both reach SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slack (ps)
     - Hold slack (ps)
     - IR drop
     - Power (mW)
     - Cell area (um2)
     - Wire length (um)
   * - psr_lane
     - PASS
     - +22.6
     - +8.5
     - 0.91%
     - 22.6
     - 3,374
     - 170,145
   * - psr_hash
     - PASS
     - +42.5
     - +10.0
     - 0.68%
     - 14.6
     - 2,401
     - 139,329

The lane needed no SLVT swap this time (the ECO stage found no setup miss).
The first run of the rebuilt hash partition failed one item::

   FAIL  ir           fail drop/VSS: 1.0419 % (at most 1), 7.29 mV at clkload0 (20.898, 55.62)

The worst point stands beside the SRAM column, and the top's first VSS
strap crosses the partition over that column, so the logic's current runs
along M6 to it. The hash partition's M6 straps are now 4.32 um apart
instead of 8.64 um, which brought the drop to 0.68%. The earlier figures
below are kept for the runs that made them.

The slack is the worst of both modes at every corner, with sign-off's own
extraction and its port budgets at the registers' mean arrival. Both hold
slacks keep the 6 ps that flat timing of the top may take. Sign-off reads a
clock latency of 222 ps for both levels at SS, counted from the port
through its driving cell, a clock skew of 32 ps (lane) and 53 ps (hash
partition) and a port skew of 21 and 33 ps. The target check
(``make check-targets-LEVEL``) measures an insertion delay of 197.8 ps
(lane) and 190.5 ps (hash partition) at the slow corner from the first
buffer of the tree. The table below comes from the earlier layouts.

The clock report measures each level from its final database and SPEF,
one session a corner (``python3 scripts/clock_report.py psr_lane
psr_hash``). The insertion delay is the mean register arrival, counted from
the tree's first buffer so that the port's driving cell is left out. The
skew is the spread of the registers' arrivals, each taken midway between
its early and late arrival.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Insertion delay (ps)
     - Register skew (ps)
     - SRAM clock pins from the mean (ps)
   * - psr_lane
     - slow
     - 197.1
     - 30.6
     - -31 to -56
   * - psr_lane
     - fast
     - 136.0
     - 40.1
     - -16 to -39
   * - psr_hash
     - slow
     - 191.8
     - 58.0
     - -29, -41
   * - psr_hash
     - fast
     - 123.5
     - 50.8
     - -17, -27

The report fails on a database without a clock tree, as on the placed
hash partition::

   $ python3 scripts/clock_report.py psr_hash --db build/psr_hash/results/asap7/psr_hash/base/3_place.odb --estimate --corners slow
   psr_hash: measuring /work/main/build/psr_hash/results/asap7/psr_hash/base/3_place.odb
   psr_hash slow: FAIL, the database has no clock tree: clk drives 2134 cells directly, such as SDFHx1_ASAP7_75t_L
   Clock report: 1 failures

Failures and fixes
------------------

The first whole run of the hash partition failed six checks::

   FAIL  equiv        fail registers: 45 of 2256 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail registers: 146 of 2253 registers' next states differ from the RTL
   FAIL  clocks       fail slew/func/TT: 76.868 ps (at most 60), gen_stream[0].u_stream.u_input.out_data[7]$_DFFE_PP_/CLK; 32 of 2256 pins over
   FAIL  gatesim      fail final/test=frames: fails from seed1, seed2, seed3, ones: BENCH FAIL
   FAIL  rebuilt      fail signoff/psr_hash.power.toml: differs from build/psr_hash/results/asap7/psr_hash/base/power_sources.toml
   ERROR record       runs/signoff.csv has no row for psr_hash

The equivalence, RTL and seeded gate-level failures had one cause, the scan
order after the tree, which had moved a buffer that fed logic as well as
scan_out (see the clock tree record). The clock slew came from leaf
clusters of 50 registers (see the routing record). The committed power
sources were brought in line with the moved M6 straps, and the record was
written. The next runs failed on these items::

   psr_hash  FAIL  slack       fail setup/func/SS: -0.000714 ns (at least 0), s3_valid to gen_stream[3].u_stream.u_input.skid_data[35]$_DFFE_PP_/D; 3 of 4792 endpoints miss
   psr_hash  FAIL  electrical  fail slew/func/SS: 1 pins over; worst gen_stream[0].u_stream.u_position.remainder[5]$_DFF_P_/SI 0.3239 ns (at most 0.32)
   psr_lane  FAIL  electrical  fail slew/func/SS: 48 pins over; worst _21901_/A 0.3631 ns (at most 0.32)

The hash path runs from a stream's valid input through the load enable of
its 96-bit skid register, and lost 14 ps between global route and
extraction. The lane's 48 pins are the loads of one net of 88 loads. Global
route now repairs with 25 ps of setup margin and 20% of slew margin, after
which both items passed on both levels.

The lane then missed setup by 4.9 ps on one endpoint. Its path runs from
``u_index.pending_valid`` through a select tree of 98, 58 and 31 loads to
``u_index.stage0_pixel[4]``, and lost 31 ps between global route and
extraction::

   FAIL  slack  fail setup/func/SS: -0.004881 ns (at least 0), u_index.pending_valid$_SDFFE_PN0P_/QN to u_index.stage0_pixel[4]$_DFF_P_/D; 1 of 9870 endpoints miss

A timing ECO stage (``make eco-LEVEL``) now follows routing. It extracts
the routed layout, swaps the logic cells of every path with less than 10 ps
of setup slack to their SLVT twins, which have the same footprint and pins, and
applies the swaps to the routed database in a second session, because
extraction drops the router's patches. The routing is not touched.

.. list-table::
   :header-rows: 1

   * - psr_lane, slow corner
     - Before the ECO
     - After 25 swaps
   * - Setup WNS, flow (ps)
     - -4.9
     - +15.3
   * - Setup slack, sign-off (ps)
     - -4.9
     - +12.7
   * - Hold WNS at the fast corner, flow (ps)
     - +7.8
     - +7.8

The hash partition needed no swap.

Worst paths
-----------

Neither partition's worst path is deep logic. Each runs from an input port
into a wide register enable whose fanout sets the delay.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Unit
     - Cells
     - Setup slack at SS (ps)
   * - psr_lane
     - in_valid
     - u_beat_buffer.storage[0][5]
     - beat buffer, enable of its storage
     - 8, one inverter with 59 loads
     - +12.7
   * - psr_hash
     - s3_valid
     - gen_stream[3].u_stream.u_input.skid_data[38]
     - stream input, load enable of the 96-bit skid register
     - 6, buffers with 33 and 27 loads
     - +32.0

Before the ECO, the lane's worst path ran from u_index.pending_valid to
u_index.stage0_pixel[4] in the index stage, through 10 cells and a select
tree of 98, 58 and 31 loads.

Open items
----------

The hash partition's gatesim fails from the all-ones start only, in every
test and for the synthesised netlist too. The bench simulates the lanes as
RTL there, and the immediate assertion at line 110 of the lane's index
stage fires at the first edge, before the lane's registered reset has
been loaded::

   [0] %Error: psr_lane_index.sv:110: Assertion failed in psr_top_tb.dut.u_lane0.u_index: 'assert' failed.

It stands in signoff/pending. The lane's own run, with the hash partition
as RTL, passes gatesim. No check failed through a fault of the sign-off
tool.

Not checked
-----------

The SRAM view is typical only, so every path through an SRAM is an
estimate. Flat timing of the top with these layouts has not been run. The
register skew after routing is about twice its estimate at the tree stage,
and the hash partition's gated CRC branches arrive about 50 ps before its
ungated registers. Both pass the clock checks. The SRAMs lead the registers
by up to 56 ps, more than the one buffer intended, which the read paths
absorb.
