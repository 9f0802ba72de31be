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

**Status: the partitions are signed off, the top is not.** psr_lane and
psr_hash reach `SIGNOFF PASS`. psr_top is routed at 943 ps with no DRC
violation and its GDS holds the partitions' GDS, but its sign-off run is
`SIGNOFF OPEN`, with the misses listed in signoff/pending and under Open
below. The figures come from the runs named in runs/runs.csv and
runs/signoff.csv.

**RTL freeze.** The RTL is frozen at commit 2ae3af2. The outlines of every
level are fixed in the specification (Floorplan). From that commit on, CI
also runs coverage, and an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Frame with concurrent scanout | at most 8,200 cycles | 8,120 cycles, 90 scanout lines in the frame | bench run workload |
| Scanout | one beat per cycle | no pause inside a line in any run | bench, all runs |
| Decision bound | 8 cycles after the last beat | held on every tile of every run (assertion in psr_top) | bench, all runs |
| Bench, RTL and gate level | BENCH PASS on every run | 7 of 7 runs on every level; gatesim passes on every level | sign-off runs |
| Mutants and coverage | sign-off's bars, 90% of lines and branches | pass on every level | sign-off runs |
| Setup and hold, each level alone (SS, TT, FF, both modes) | no miss | psr_lane +22.6 / +8.5 ps, psr_hash +42.5 / +10.0 ps, psr_top +7.7 / +4.8 ps | lane-final-2, hash-final-3, top-13 |
| Flat timing of the whole chip | no miss | setup -34.8 ps, hold -68.8 ps (SS) and -36.7 ps (FF): missed, see Open | `make flat-timing`, top-13 |
| Static IR drop | 1% per partition, 2% top | psr_lane 0.91%, psr_hash 0.68%, psr_top 7.18% (VDD) and 4.85% (VSS): missed, see Open | sign-off runs |
| Lane and hash utilization | 48%, 46% | 47.7%, 45.9% after placement | `make check-targets-LEVEL` |
| Top channels | at most 12 um, 2:1 die | 10.8 to 11.9 um, 399.6 x 199.8 um | `make check-targets-psr_top` |
| SLVT share | at most 28% per level | psr_lane 8.7%, psr_hash 23.4%, psr_top 0% | `make check-targets-LEVEL` |
| Placed pin order | the pin files | every level matches | `make check-targets-LEVEL` |
| Partition insertion delay | about 200 ps | 197.8 ps (lane), 190.5 ps (hash partition) at SS | `make check-targets-LEVEL` |
| Top clock | partition pins early by the partition's insertion delay | register skew 76.0 ps at SS (at most 80 ps); pins within 28 ps of due at FF, but up to 86.5 ps early at SS: missed, see Open | `make check-targets-psr_top` |
| Scan chains | every chain of the final netlists shifts | 22 chains, 23,696 flops, from the top pins | `make scan-flush-psr_top` |
| Known outputs after reset | no unknown control output | both reset orders pass | `make xcheck` |
| Top cells of its own | about 10,000 | 16,940 placed (10,219 logic cells), about 3,500 of them hold buffers (see Open) | top-13 |
| Whole chip | about 116,000 placed cells, 18 SRAMs | 114,747 placed cells (95,501 logic cells), 18 SRAMs, 113.5 mW in the workload | sign-off runs |

## Open

- **Static IR drop of the top** (pending row psr_top:ir). Sign-off reads
  7.18% on VDD and 4.85% on VSS against the top's 2% share, worst at clock
  buffers in the north and south channels. The channel cells reach the M7
  straps only along their M1 and M2 rails, up to 18 um, and each partition
  draws its current through two 0.544 um M7 straps a net. A channel grid
  and wider M7 straps over the partitions are the planned fix; they were
  not built yet, because the extra via columns cost the
  north channel routing tracks that it does not have to spare.
- **LVS wells at the top** (pending row psr_top:lvs:wells, `tool:`).
  Sign-off's top run credits no tap inside a hardened partition, so 1,602
  of the partitions' 1,610 n-wells fail there. Each partition's own run
  passes wells on the same GDS, and `make check-partition-wells` stands in
  at the top. Every other LVS item and the DRC pass on the merged GDS.
- **Flat timing** (`make flat-timing`). Across the hierarchy, hold misses by
  68.8 ps at SS and 36.7 ps at FF on paths from the hash partition's status
  registers and a lane's read-request ready into the top, and by up to
  52.5 ps from the top chains' scan_in ports. The top's own run, which
  times the partitions by their views, passes these paths, so the views
  give those arcs later than flat timing does. Setup misses by 34.8 ps at
  SS only on status output ports, whose budget in the flat run counts from
  the mean over all registers, the partitions' included. Not fixed.
- **Top clock against the partitions.** The taps are balanced to the
  partition pins at FF, where hold is repaired, and there the pins are
  within 28 ps of due. The top's trees are deeper than a partition's branch
  and tree, so at SS the partition pins come up to 86.5 ps early. Setup at
  SS still closes in the top's run. `make test-check-targets` therefore
  fails its good-input case for the top's clock, while every bad input
  fails as it should (19 of 20).
- **make signoff from an empty build** has not been run. Every level was
  rebuilt from committed files with the same make targets,
  stage by stage, and `make signoff` then ran end to end on that build at
  commit c3c8286, finding every result up to date. It passed 18 of 22
  steps and failed on exactly the items above: the top's sign-off (OPEN),
  flat timing, the top's clock target and the good-input case of the
  targets test (runs/top_routing.rst).
- **Top size.** The top has 16,940 standard cells against a plan of about
  10,000: about 3,500 hold buffers (3,131 after the tree, 24 after global
  route, 375 in the ECO), the pin stage and the composer's answer queues.
- **Shift length.** The top's clk chain holds 2,900 flops, against 1,153 at
  most in a partition, so it sets the shift length.
- **Surviving mutants.** At the top, 26 of 30 mutants are caught (19 of
  20 in control), above sign-off's bars. The five survivors change nothing
  that the interface defines at the ports, as the verification guide
  explains under Surviving mutants. In the full draw they are a bit of the
  commit queue's word_done feeding the arbiter's commit request, the reset
  term of the status hold registers' clear, the arbiter's scanout_first
  inverted (a read that wins after two lost grants is reached by no input,
  and the order of a read and a commit that meet is free) and the CRC
  engine's reset load. In the control draw it is the hash bank's turn
  after a compare read. Line and branch coverage is 99.4% and 99.0%. The
  branches left are the reset synchronizers' test-mode bypass, a
  display_on rise while a line is active in the composer, one arm of the
  commit queue's word_done and the condition of the index stage's own
  pending-slot check.
- The ECO revisions (a and b) are not built.
- Every figure that passes through an SRAM rests on its typical-only view,
  derated by 10%, and is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, integration notes, design review, verification plan, ECO sites |
| rtl/ | SystemVerilog, one module per file |
| model/ | Python reference model and the generator of tests/cases/ |
| tb/ | Self-checking top-level testbench, the four-state bench and its models, scan flush models |
| constraints/ | SDC of every level by mode (func, shift) |
| flow/ | OpenROAD-flow-scripts configuration, floorplan, power grid and hook scripts of every level |
| scripts/ | Checks of the project's own, the sign-off driver and the CI steps |
| signoff/ | Sign-off configurations, the locked limits and the pending list |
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

It rebuilds both partitions and the top to GDS, runs `signoff run` on each
level into build/signoff/LEVEL, then the project's own checks and their
tests on bad inputs, and prints a summary. It fails unless every level is at
`SIGNOFF PASS` and every own check passes. A run from an empty build takes
about four hours at four threads a flow, most of it in the partitions'
and the top's detailed routing and the three sign-off runs.

Other targets:

| Target | Result |
|---|---|
| make final-psr_lane, make final-psr_hash | A partition to GDS, with its routed timing ECO |
| make views-psr_lane, make views-psr_hash | A partition's LEF and one Liberty file per corner |
| make final-psr_top | The top to GDS on the partitions' final views, with its routed ECO |
| make check-targets-LEVEL | Utilization, channels, SLVT share, pin order and clock of a level |
| make scan-flush-LEVEL | Shift simulation of every chain of a level's final netlist |
| make xcheck | Four-state simulation after reset |
| make flat-timing | Flat timing of the chip in every mode at SS and FF |
| make eco-sites | Where the ECO design-in sits in the routed databases |

Make `build/` a link to a folder outside the checkout before a long run.
