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

![placed psr_top](runs/psr_top_place.png)

**Status: not signed off as a whole.** psr_lane reaches `SIGNOFF PASS`
(setup +12.7 ps, hold +7.8 ps) and psr_hash `SIGNOFF OPEN`, with gatesim as
its one listed miss (an RTL assertion of the lane fires from the all-ones
start before reset acts, signoff/pending). The top is placed at 943 ps and
has had its first global route, but its clock tree and routing do not
converge yet within 12 um channels (runs/partition_signoff.rst,
runs/top_routing.rst). The figures below come from the
runs named in runs/runs.csv, each with its commit.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Frame with concurrent scanout | at most 8,200 cycles | 8,120 cycles | bench run workload |
| Decision bound | 8 cycles after the last beat | held on every tile of every run (assertion in psr_top) | bench, all runs |
| Hash merging under four-way collisions | no update lost | passes, with interleaved updates of one word | bench run collisions |
| Bench, RTL | BENCH PASS on every run | 7 of 7 runs, on every level | `signoff run --only lock,design,bench` |
| Mutants | 26 of 30, 14 of 20 in control | psr_top 26 and 18, psr_lane 29 and 19, psr_hash 28 and 19 | `signoff run --only mutants` |
| Line and branch coverage | 90% | 99.4% and 99.0% (psr_top) | `signoff run --only coverage` |
| Setup after placement (SS, OCV, uncertainty) | within about 5% of 943 ps | psr_lane +38.8 ps, psr_hash +40.4 ps, psr_top -2.5 ps | lane-place, hash-place, top-4 |
| Setup at the top's first global route | none yet | -371.8 ps before any post-route repair (best run -61.4 ps) | top-4, top-3 |
| North channel of the top | no overflow | 383 nets at the worst cut, 315 M6 overflows (405 in run 2, none in runs 1 and 3) | top-4 |
| Lane cells | about 22,000 | 19,152 placed (CANDIDATES = 1) | lane-place |
| Hash partition cells | about 18,000 | 15,345 placed | hash-place |
| Top cells of its own | about 10,000 | 17,101 placed (4,456 flops) | top-4 |
| Lane utilization | 48% | 47.9% | lane-place |
| Hash partition utilization | 46% | 45.7% | hash-place |
| Top outline and channels | 2:1, channels at most 12 um | 399.6 x 199.8 um, channels 11.4 to 11.9 um | top-4 |
| SLVT share | at most 28% per level | psr_lane 5.2%, psr_hash 23.7%, psr_top 0% | placement reports |
| Placed pin order | the compositor's | matches the pin file | `scripts/check_pins.py` in the top flow |
| Routing layers | partitions M1 to M6, top M1 to M7 | partitions routed on M2 to M6 with no marker; top not routed | runs/partition_routing.rst |
| Static IR drop | 1% per partition, 2% top | psr_lane 0.91%, psr_hash 0.99%; top not run | runs/signoff.csv, runs/partition_signoff.rst |
| Sign-off | SIGNOFF PASS on every level | psr_lane PASS; psr_hash OPEN (gatesim); psr_top not run whole | runs/partition_signoff.rst, runs/signoff.csv |

### Open

- No level is signed off. The top's clock tree and global route after it
  were tried only with 13.5 um channels, beyond the 12 um limit, and did not
  converge (runs/top_routing.rst).
- The top's north channel is at its limit. The plan's fallback (forwarding
  streams through the hash partition) is not applied, because the review
  showed that it raises the worst cut while the lanes' stream ports stay on
  their north edges. Moving those ports to the edge that faces the hash
  partition is the candidate fix and is undecided (runs/top_placement.rst).
- The top has 17,101 cells of its own against a plan of 10,000, most of
  them the composer's answer buffers (four lanes of eight 96-bit beats).
- A scanout read can win over a commit after two lost grants, but no bench
  run reaches that case, since commits never hit one bank in two
  consecutive cycles.
- Every figure that passes through an SRAM rests on its typical-only view
  and is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | Python reference model and the generator of tests/cases/ |
| tb/ | Self-checking top-level testbench |
| constraints/ | SDC of every level by mode (func, shift) |
| flow/ | OpenROAD-flow-scripts configuration, floorplan, power grid and hook scripts of every level |
| scripts/ | Checks of the project's own (floorplan, pins, channels) and the CI steps |
| signoff/ | Sign-off configurations and the locked limits |
| runs/ | Runs table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3. Only a
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

The test command, which CI runs, is:

    make ci

It checks the model, rebuilds the bench's vectors, runs
`signoff run --only lock,design,bench` and the mutants on every level, takes
psr_lane through global placement with the flow's own checks, holds the
placed lane to its floorplan and scan targets, and runs `signoff run
--early` on every level.

Other targets:

| Target | Result |
|---|---|
| make place | Both partitions through detailed placement under build/ |
| make place-psr_top | The top with placed views of the partitions, through its first global route |
| make check | Floorplan and scan checks of the placed partitions |

Make `build/` a link to a folder outside the checkout before a long run.
