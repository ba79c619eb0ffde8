# Rainy-HRW

Rainy-HRW is the tool-side egress rewrite block of a network packet broker,
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner. A top level takes
frames from the packet buffer on a 256-bit AXI4-Stream and broadcasts them
down a pipelined spine to eight hardened header-rewrite slices. Each slice
emits up to four copies of every frame it takes, each with a patched rewrite
head in front and an 8-byte timestamp trailer behind, to one 200GbE MAC. The
block is configured over AXI4-Lite and carries a memory BIST for its 32
SRAMs.

<img src="runs/slice_place.png" width="140" alt="hrw_slice after placement">

*The slice after placement (run 4 in runs/): body buffer macros on the west
and east edges below the spine band, template macros below them, merge and
egress logic in the south.*

The design is **not signed off**. It is at the trial-netlist stage: the RTL
and its bench are complete at full size, the slice reaches global route and
the top reaches placement. No level has been routed in detail, so DRC, LVS,
IR drop, power and extracted timing have not been run.

## Targets and results

The bench, coverage and mutant figures are from commit b115ebb. The slice
figures are from run 4 on the slice RTL of commit 7c8f5ab (unchanged since),
and the top figures from run 5 on the RTL of commit fc4c507; runs/README.rst
holds both records. Timing before detailed routing uses estimated parasitics,
and every figure that rests on the SRAM macros (typical view only, 10%
derate) is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| egress rate, power virus | 1,000 beats per 1,000 cycles on every slice | 1,000 | bench run `workload`, RTL | met on RTL |
| egress rate, 1,500-byte broadcast | 1,000 beats per 1,000 cycles | 1,000 | bench run `broadcast`, RTL | met on RTL |
| egress rate, 60-byte frames | one beat a cycle | 1,000 | bench run `small`, RTL | met on RTL |
| egress rate, 2 to 4 copies of 1,500 bytes | one beat a cycle | 973, 955, 965 | bench run `small`, RTL | open |
| bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass, pass, 26 of 30 and 19 of 20 | `signoff run --only bench,coverage,mutants` | met |
| slice setup at SS, 943 ps | WNS >= 0 | -5.5 ps (TNS -29 ps) after global route | run 4 | open |
| slice hold at FF | WNS >= 0 | +1.1 ps after global route | run 4 | met, margin short |
| top setup at SS | WNS >= 0 | +11.6 ps at placement, ideal clocks | run 5 | open |
| slice cells | about 24,000 planned | 48,310 after synthesis and scan, 56,676 after global route | run 4 | size corrected in the specification |
| top's own cells | about 13,000 planned | 19,478 after synthesis | run 5 | size corrected in the specification |
| slice outline | about 1:2.5 at 53% | 113.1 x 279.7 um, 49.7% placed | run 4 | met |
| SLVT share | at most 28% per level | slice 9.1%, top about 4% | runs 4 and 5 | met |
| channels | at most 12 um | 11.96 and 11.98 um | run 5 | met |
| central channel | no overflow, under 80% use | 76.7% router's count, no overflow in the channel | run 5 | met |
| top global route | no overflow | 3,846 at the channel crossings | run 5 | open |
| core_clk insertion, partitions included | at most 595 ps | slice alone 317 to 388 ps at SS (mean 352), top not built | run 4 | open |
| skew per domain | within 100 ps | slice 71 ps spread at SS | run 4 | open |
| static IR drop | 2.0% top, 0.4% slice | not run | | open |
| DRC, LVS | clean | not run | | open |
| BIST on all 32 SRAMs, final netlist | pass | passes on RTL only | bench run `bist` | open |

## What is closed and what is open

Closed on the RTL: every unit at full size, the bench with its twelve runs,
the throughput figures that the sign-off limits lock, coverage and the
mutant bars, and the early sign-off checks of both levels' constraints.

Open, in the order of the work ahead:

- The top's global route overflows where the vertical channels cross the
  central channel, because each stage register feeds both slices of its
  column across the channel (runs/README.rst, run 5). The floorplan plan has
  to change.
- Slice setup misses by 5.5 ps after global route on wide selects into the
  merge's rotate register, 137 slew violations remain on the scan-enable
  tree, and the clock insertion (mean 352 ps) is over the slice's 280 ps
  share of the budget.
- Two to four copies of 1,500-byte frames to one slice run at 955 to 973
  beats per 1,000 cycles (design review row 21).
- The top has no clock tree and no scan chains of its own yet; no level has
  a detailed route, GDS, DRC, LVS, IR or power run.

## Building and testing

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, Verilator, KLayout and the sign-off command `signoff`, which the
project needs and does not contain. Only `SIGNOFF PASS` from `signoff run`
counts as signed off.

The test command, which `.ci/run` calls, is

    make -j 2 ci

It runs the bench, coverage and mutants at the top, the bench at the slice
level, the slice flow through global placement with its checks, the early
sign-off runs of both levels, and the floorplan and scan check
(`scripts/check_floorplan.tcl`).

On a fresh clone of commit 0c119de it passed in about 19 minutes, most of
it in the mutants (10 minutes at six jobs) and the slice's global placement
(9 minutes at eight threads), which run side by side.

Other targets: `make slice` (synthesis to placement), `make slice-clock-tree`,
`make slice-global-route`, `make slice-abstract`, `make top-place`,
`make top-groute`, and `make model` (regenerates tests/cases from the
reference model). Build outputs go to build/.

## Documents

- doc/specification.rst: the design, its pipeline, rates, resets, floorplan and budgets
- doc/interface.rst: ports, stream rules, registers and the outcome where requests meet
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: notes for the chip that places the block
- runs/README.rst: the table of runs and their records
