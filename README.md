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

The design is **not signed off**. The slice is routed to GDS (run 15) and
its whole sign-off run ends SIGNOFF OPEN: setup misses by 14.7 ps on 40
endpoints, slew by 9 ps on 19 scan-enable pins and clock slew at the
typical corner on 2 pins, while its IR drop, hold, gate-level runs, DRC and
LVS pass. The top's latest layout is run 15, on that slice, with its
first whole sign-off run, DRC included. Its netlist matches the RTL, its
grid is fed from the bumps and all 24 gate-level runs pass. It does not
pass: setup misses by 52 ps and hold by 46 ps at FF and 53 ps at SS, slew
by up to 40 ps on 60 pins, the static IR drop reads 3.7 to 4.0% south of
the central channel's west mouth, 11 router markers remain (2 shorted
supply nets in LVS), DRC finds 6 markers in two width rules on the
clock trunk, and the level check waits on the slice. See runs/README.rst,
run 15, and the open list below.

<img src="runs/top_route.png" width="200" alt="hrw_top after detailed routing">

*The top after detailed routing (run 15): eight slices in two rows under the
M7 straps, the west strip with the ingress, registers and clock trunk, and
the spine stages in the central channel at each column.*

## Targets and results

Figures come from the runs in runs/README.rst, run 15 at both levels, built
from the sources of commit 0b242ed and signed off on them with
`signoff run ... --record`. The bench, coverage and mutant figures are
sign-off's own from run 15 (slice). Every figure that rests on the SRAM
macros (typical view only, 10% derate) is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| egress rate, power virus | 1,000 beats per 1,000 cycles on every slice | 1,000 | bench run `workload`, RTL and slice netlist | met |
| egress rate, 1,500-byte broadcast | 1,000 beats per 1,000 cycles | 1,000 | bench run `broadcast` | met |
| egress rate, 60-byte frames | one beat a cycle | 1,000 | bench run `small` | met |
| egress rate, 2 to 4 copies of 1,500 bytes | one beat a cycle | 973, 955, 965 | bench | open (review row 21) |
| bench, coverage, mutants | pass, 90%, bars | pass; 98.8% of lines and 98.6% of branches; pass | run 15 | met |
| slice setup at SS, 943 ps | WNS >= 0 | -14.7 ps on 40 endpoints into `u_merge.rotate_data` (+0.6 ps in run 9) | run 15 | open |
| slice hold at FF | WNS >= 0 | +1.4 ps, egress outputs included | run 15 | met |
| slice DRC, LVS, antenna, routing | clean | pass (DRC on 68 of 336 windows) | run 15 | met |
| slice gate-level bench, equivalence, crossings | pass | pass (24 of 24 gate-level runs) | run 15 | met |
| slice static IR drop | 0.4% | 0.33% VDD, 0.24% VSS (0.97% in run 9) | run 15 | met |
| slice clock slew | 60 ps | 84.1 ps at TT on 2 pins (`u_regs.reply_shift`) | run 15 | open |
| slice slew | 320 ps | 328.8 ps on 19 scan-enable pins | run 15 | open |
| slice scan chains | four, shifting | 3,986 to 3,987 flops each, shift simulation passes | own check, run 15 | met |
| slice cells | about 24,000 planned | 48,443 after synthesis, 57,192 routed | run 15 | size corrected in the specification |
| top's own cells | about 13,000 planned | 19,536 after synthesis, 29,645 placed | run 15 | size corrected in the specification |
| slice outline | about 1:2.5 at 53% | 113.1 x 279.7 um, 53.1% | own check, run 15 | met |
| SLVT share | at most 28% per level | slice 10.7%, top 5.7% | own check, run 15 | met |
| channels | at most 12 um | 11.964 and 11.976 um | own check, run 15 | met |
| top global route | no overflow, channel under 80% | 74.3 to 76.0% by the router's count; 55 overflows, 47 of the 49 reported at the channel's west mouth (x 15 to 25 um), 11 of them inside its rows | run 15 | open (west end) |
| top detailed route | clean | 11 markers after 30 rounds: 5 M3 spacings to the strip's supply stacks, 6 M3 shorts to the supply (5 at stage 0 in the mouth) | run 15 | open |
| top setup at SS | WNS >= 0 | -51.1 ps on the global route, -51.7 ps at sign-off (56 endpoints) | run 15 | open |
| top hold at FF | WNS >= 0 | -34.1 ps on the global route, -45.9 ps at sign-off (1,125 endpoints, 918 inside the ingress); -52.7 ps at SS on 19 scan inputs | run 15 | open |
| core_clk insertion, partitions included | at most 595 ps | 711.9 to 835.4 ps at SS (mean 772.3), flat timing with both levels | own check, run 15 | open |
| lite_clk insertion | at most 714 ps | 729.4 to 733.3 ps at SS, flat timing | own check, run 15 | open |
| skew per domain | within 100 ps | core_clk 123.6 ps at SS and 142.0 ps at FF (flat timing, both levels); lite_clk 3.9 ps | own check, run 15 | open |
| top scan chains | four, shifting, 36 on ports | all 36 chains shift on the final netlist with every slice as its final netlist | own check, run 15 | met |
| top gate-level bench | pass | 24 of 24 runs | sign-off, run 15 | met |
| top static IR drop | 2.0% | 3.69% VDD, 3.99% VSS, south of the channel's west mouth | sign-off, run 15 | open |
| IR drop summed over both levels | 2.4% at every instance | 1.03% (VDD) and 0.85% (VSS) at the slices; the top's own cells fail as above | own check, run 15 | open |
| top DRC, LVS | clean | LVS: 2 supply nets shorted to signals by the router's M3 shorts, otherwise matched; DRC on 615 of 3,074 windows: 6 markers of M6.W.3 and M7.W.3 on the clock trunk's double-width wires | sign-off, run 15 | open |
| BIST on all 32 SRAMs, final netlist | pass | passes with the top and all eight slices as their final netlists | own check, run 15 | met |
| four-state run, no unknown control output | pass | pass on RTL (533 cycles, 0 unknown) | own check, run 15 | met |

## What is closed and what is open

Closed: every unit at full size, the bench with its twelve runs, coverage
and the mutant bars, both levels from the sources to GDS, each with a whole
sign-off run on record (run 15). The slice passes IR drop, hold, DRC, LVS,
routing, gate-level runs, equivalence, crossings and power, and the own
checks that run on it (scan shift, outline, SLVT share, four-state run on
the RTL). At the top, the central channel runs under 80% (it overflows
only at its west end, listed below), the final netlist matches the RTL and
the synthesis netlist, every gate-level run passes, and scan shift through all 36 chains and BIST
on all 32 SRAMs pass with every netlist final.

Open, in the order of the work ahead:

- The top's timing: setup -52 ps (56 endpoints, `u_ingress.data_read` to
  `spine_data`, whose clocks arrive 102 ps apart), hold -46 ps at FF (1,125
  endpoints, 918 of them inside the ingress) and -53 ps at SS on scan
  inputs, and slew over 320 ps on 60 pins. The ECO stage repairs such
  misses, but its detailed route did not converge on run 14 and it is left
  out of the chain.
- The top's static IR drop: 3.7% on VDD and 4.0% on VSS on the stage 0
  clock buffers south of the central channel's west mouth, where the
  strip's edge M7 pair stays cut because the spine's turn into the channel
  overflows the global route with it (run 15a).
- The global route's 55 overflows at the central channel's west end,
  where the spine turns from the strip into the channel (11 of them inside
  the channel's rows).
- 11 router markers (5 M3 spacings to the strip's supply stacks, 6 M3
  shorts to the supply, of which LVS finds 2 shorted supply nets).
- DRC: M6.W.3 and M7.W.3 (6 markers on the windows drawn) on the clock
  trunk, whose non-default rule draws M6 and M7 at twice their minimum
  width, a width that the deck forbids.
- The top's clock: slew of 89.5 ps at TT on 2 pins, port skew 53 ps on one
  register, and core_clk insertion over 595 ps (see the flat timing rows).
- The slice: setup -14.7 ps on 40 endpoints into `u_merge.rotate_data`,
  slew of 328.8 ps on 19 scan-enable pins, clock slew of 84.1 ps on 2 pins.
  Its whole sign-off run is on record and fails on these, so the top's
  level check stays open.
- Two to four copies of 1,500-byte frames to one slice run at 955 to 973
  beats per 1,000 cycles (design review row 21). This is the one known miss
  that needs an RTL change; under the freeze below it may be made with that
  bench figure as its reason.
- Mutant survivors that sign-off notes under its bar (for example in
  hrw_copy_sched and hrw_mbist reset branches) have no better test yet.

## RTL freeze

RTL freeze is declared at commit 0b242ed, whose last RTL change arms the
slices' assertions after 12 cycles of reset, for the top's gate-level runs
(runs 14 and 15). Later RTL changes need a reason from a report, a review or
a failing test. Measured at run 15:

| level | cells | cell area | macros | outline |
|---|---|---|---|---|
| slice | 48,443 after synthesis, 57,192 routed | 10,330 um2 routed | 4 SRAMs, 5,921 um2 | 113.076 x 279.720 um die, 110.916 x 277.560 um core: 53.1% utilization at 1:2.47 |
| top, own logic | 19,536 after synthesis, 29,645 placed | 4,789 um2 placed | 8 slices of 31,630 um2 | 510.408 x 579.420 um |

The slice outline is the one that 53% utilization at about 1:2.5 gives for
the routed cell area and the macros, and it is fixed from here on.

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

On a fresh clone of commit c7af793, with an empty HOME, `.ci/run` passed in
13 minutes. A run on commit c9d51fd with an emptied environment failed
because FLOW_HOME was not passed to the stage scripts; the make files now
export it, and `.ci/run` then passed on a fresh clone of commit 8fc7ecd with
only PATH set and an empty HOME, in 13.5 minutes. On a fresh clone of commit
4780390, run the same way, it passed in 17.4 minutes (1,041 s), on one of
commit 463ff5a in 14.9 minutes, on one of commit 0b242ed, whose RTL and
flow built run 15, in 17.8 minutes (1,066 s), and on one of commit d9ac18f,
which holds run 15's records, in 17.7 minutes (1,063 s).

`make signoff` builds every level from the sources to GDS, runs `signoff`
on each and then the project's own checks (`tests/sim.mk` for the
four-state run, the scan shift simulation and gate-level BIST;
`scripts/targets/targets.mk` for the targets that `signoff` does not measure
and flat timing). It takes hours and runs outside CI.

Stage targets: `make slice-synth` through `slice-place`, `slice-clock-tree`,
`slice-global-route`, `slice-detail-route`, `slice-eco`, `slice-final`,
`slice-gds` and `slice-abstract`; `make top-synth` through `top-place`,
`top-groute` (a trial route of the placed top), `top-clock-tree`,
`top-global-route`, `top-detail-route`, `top-eco`, `top-final` and
`top-gds` (`top-final` takes the routed database; `top-eco` is left out of
that chain while its detailed route does not converge, and
`TOP_FINISH_FROM=6_3_eco` puts it back); and `make model` (regenerates tests/cases from the reference
model). Build outputs go to build/.

## Documents

- doc/specification.rst: the design, its pipeline, rates, resets, floorplan and budgets
- doc/interface.rst: ports, stream rules, registers and the outcome where requests meet
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: notes for the chip that places the block
- runs/README.rst: the table of runs and their records
