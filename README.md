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

**Status: not signed off.** The design is at its first placement on every
level. See the table below for what is met and what is open.

## Targets and results

FIGURES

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
