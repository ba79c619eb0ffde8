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

The design is **not signed off**. Both levels were built again from the
sources in run 17. The slice's whole sign-off run ends SIGNOFF OPEN: setup
misses by 0.09 ps on 1 endpoint and clock slew at the typical corner by
1.1 ps on 5 pins, while its slew, IR drop, hold, gate-level runs, DRC and
LVS pass. The top's global route has no overflow and its central channel
runs at 78.9% of its capacity. Its whole sign-off run passes IR drop (the
full M7 grid), the gate-level runs, equivalence and the bench, and misses
setup by 48.6 ps (54 endpoints), hold by 47.7 ps at FF (95 endpoints) and
51.5 ps at SS (19), slew by 2.3 ps on 1 pin and clock slew by up to 62 ps
on 24 pins; the router left 12 markers (one supply short, which LVS
finds). DRC passes on the windows drawn, with the clock trunk at three
times the wire width. The whole run ended SIGNOFF FAIL only on two pending
rows that no longer had a failure under them (IR drop and DRC), which are
now removed; it was not repeated against the corrected rows. See runs/README.rst, run 17, and the open list below.

<img src="runs/top_route.png" width="200" alt="hrw_top after detailed routing">

*The top after detailed routing (run 17): eight slices in two rows under the
M7 straps, the west strip with the ingress, registers, clock trunk and
stage 0, and the other spine stages in the central channel at each column.*

## Targets and results

Figures come from the runs in runs/README.rst, run 17 at both levels, built
from the sources of commit 3820439 and signed off on them with
`signoff run ... --record`. The bench, coverage and mutant figures are
sign-off's own from run 17 (slice). Rows marked run 15 were not measured
again on run 17. Every figure that rests on the SRAM
macros (typical view only, 10% derate) is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| egress rate, power virus | 1,000 beats per 1,000 cycles on every slice | 1,000 | bench run `workload`, RTL and slice netlist | met |
| egress rate, 1,500-byte broadcast | 1,000 beats per 1,000 cycles | 1,000 | bench run `broadcast` | met |
| egress rate, 60-byte frames | one beat a cycle | 1,000 | bench run `small` | met |
| egress rate, 2 to 4 copies of 1,500 bytes | one beat a cycle | 973, 955, 965 | bench | open (review row 21) |
| bench, coverage, mutants | pass, 90%, bars | pass; 98.8% of lines and 98.6% of branches; pass | run 17 | met |
| slice setup at SS, 943 ps | WNS >= 0 | -0.09 ps on 1 endpoint (`u_merge.beat_data[2]`) at sign-off; -0.1 ps at the flow's extraction | run 17 | open |
| slice hold at FF | WNS >= 0 | +3.8 ps, egress outputs included | run 17 | met |
| slice DRC, LVS, antenna, routing | clean | pass (DRC on 68 of 336 windows) | run 17 | met |
| slice gate-level bench, equivalence, crossings | pass | pass (24 of 24 gate-level runs) | run 17 | met |
| slice static IR drop | 0.4% | 0.33% VDD, 0.24% VSS | run 17 | met |
| slice clock slew | 60 ps | 61.1 ps at TT on 5 pins (`u_copy_sched.g_context[*].entry_tci`) | run 17 | open |
| slice slew | 320 ps | passes at sign-off (electrical) | run 17 | met |
| slice scan chains | four, shifting | 3,986 to 3,987 flops each, shift simulation passes | own check, run 17 | met |
| slice cells | about 24,000 planned | 48,443 after synthesis, 57,926 routed | run 17 | size corrected in the specification |
| top's own cells | about 13,000 planned | 19,536 after synthesis, 20,439 placed, 33,810 routed (with 5,083 hold buffers at the tree and 3,042 delay cells at the global route) | run 17 | size corrected in the specification |
| slice outline | about 1:2.5 at 53% | 113.1 x 279.7 um, 53.3% | own check, run 17 | met |
| SLVT share | at most 28% per level | slice 8.6%, top 6.7% | own check, run 17 | met |
| channels | at most 12 um | 11.964 and 11.976 um | own check, run 17 | met |
| top global route | no overflow, channel under 80% | no overflow on any layer; the channel's worst column at 78.9% of its capacity by the router's count (M2 alone 80.8% there) | run 17 | met |
| top detailed route | clean | 12 markers after 22 rounds: 11 M3 spacings to VSS (10 at the strip's west edge), 1 M3 short of VDD to a signal in the channel | run 17 | open |
| top setup at SS | WNS >= 0 | +7.4 ps placed, +3.1 ps on the global route, -48.6 ps at sign-off (54 endpoints) | run 17 | open |
| top hold at FF | WNS >= 0 | -13.9 ps on the global route, -47.7 ps at sign-off (95 endpoints); -51.5 ps at SS (19 endpoints), worst on the scan input of `s_axil_rdata[0]` | run 17 | open |
| core_clk insertion, partitions included | at most 595 ps | 683.4 to 857.1 ps at SS (mean 751.1), flat timing with both levels | own check, run 17 | open |
| lite_clk insertion | at most 714 ps | 781.5 to 786.7 ps at SS, flat timing | own check, run 17 | open |
| skew per domain | within 100 ps | core_clk 173.7 ps at SS and 132.4 ps at FF (flat timing, both levels); lite_clk 5.2 ps | own check, run 17 | open |
| top scan chains | four, shifting, 36 on ports | all 36 chains shift on the final netlist with every slice as its final netlist (not run again on run 17) | own check, run 15 | met on run 15 |
| top gate-level bench | pass | 24 of 24 runs | sign-off, run 17 | met |
| top static IR drop | 2.0% | 1.85% VDD, 1.21% VSS | sign-off, run 17 | met |
| IR drop summed over both levels | 2.4% at every instance | worst 1.85% (VDD) and 1.21% (VSS), both on the top's own cells | own check, run 17 | met |
| top DRC, LVS | clean | DRC passes on 604 of 3,016 windows; LVS: VDD shorted to one signal by the router's M3 short, otherwise matched | sign-off, run 17 | open (LVS) |
| BIST on all 32 SRAMs, final netlist | pass | passes with the top and all eight slices as their final netlists (run 15); with the slice's final netlist alone on run 17 | own check, runs 15 and 17 | met (top not run again on run 17) |
| four-state run, no unknown control output | pass | pass on RTL (533 cycles, 0 unknown) | own check, run 17 | met |

## What is closed and what is open

Closed: every unit at full size, the bench with its twelve runs, coverage
and the mutant bars, both levels from the sources to GDS, each with a whole
sign-off run on record (run 17). The slice passes slew, IR drop, hold, DRC,
LVS, routing, gate-level runs, equivalence, crossings and power, and the own
checks that run on it (scan shift, gate-level BIST, outline, SLVT share,
four-state run on the RTL). At the top, the global route has no overflow
and the central channel stays under 80% of its capacity (the review's
channel row), static IR drop passes with the full M7 grid, the final
netlist matches the RTL, and every gate-level run passes.

Open, in the order of the work ahead:

- The top's timing: setup -48.6 ps (54 endpoints, `u_ingress.word_credit`
  to `u_regs.g_bist` state), hold -47.7 ps at FF (95 endpoints) and -51.5
  ps at SS (19), led by the scan input of `s_axil_rdata[0]`. Hold is
  repaired at the tree (5,083 buffers) and on the global route (3,042 delay
  cells in chains, to -13.9 ps there), but routing moves the clock
  arrivals that those repairs were sized on; the flow's extraction of the
  routed top reads -58.3 ps between the spine stages 1 and 2. The ECO
  stage, which would repair the routed top, did not converge in routing on
  run 14 and is left out of the chain. The many hold buffers point at the
  clock's skew within core_clk as the cause (flat timing rows).
- The top's clock slew: 122.4 ps at TT on 24 pins of
  `u_ingress.data_entry`; the cause is not traced yet. Slew: 322.3 ps on 1
  pin.
- 12 router markers: 10 M3 spacings to VSS at the west strip's edge, 1 in
  the central channel, and 1 M3 short of VDD to a signal there, which LVS
  finds.
- The top's sign-off run is on record as SIGNOFF FAIL on its two stale
  pending rows; against the corrected rows it would be OPEN, but that run
  was not made.
- The slice: setup -0.09 ps on 1 endpoint and clock slew of 61.1 ps on 5
  pins at TT. Its whole sign-off run is on record and is OPEN on these,
  so the top's level check stays open.
- The global route's channel use is under 80% on the whole column, but M2
  alone reaches 80.8% at the first column (x 76.6 um).
- Two to four copies of 1,500-byte frames to one slice run at 955 to 973
  beats per 1,000 cycles (design review row 21). This is the one known miss
  that needs an RTL change; under the freeze below it may be made with that
  bench figure as its reason.
- Mutant survivors that sign-off notes under its bar (for example
  `input_valid` stuck at 1 in hrw_slice and `u_merge.last_beat` stuck at 0
  in hrw_merge) have no better test yet.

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
which holds run 15's records, in 17.7 minutes (1,063 s). On a fresh clone of
commit 2236bd4, whose top flow (before the global route's hold repair) and
slice flow (before the ECO margins) are those of run 17, it passed in 17.1
minutes (1,023 s). On a fresh clone of commit 7a52404, which holds run 17's
flow and records, it passed in 13.3 minutes (795 s).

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
