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

The design is **not signed off**. The slice is routed to GDS and its sign-off
run ends SIGNOFF OPEN with three misses (static IR drop, output hold by
2.5 ps, clock slew at the typical corner). The top reached GDS for the first
time in run 13b and has a sign-off run on record that covers every check
but DRC, which was stopped unfinished after 75 minutes. It does not pass: setup and hold miss by tens of picoseconds, the top's static IR drop,
clock slew and insertion are over their limits, 30 routing markers remain
in the west strip, and the top's gate-level runs stop on the slices'
assertions before the reset reaches them. See runs/README.rst, run 13, and
the open list below.

<img src="runs/top_route.png" width="200" alt="hrw_top after detailed routing">

*The top after detailed routing (run 13b): eight slices in two rows, the
west strip with the ingress, registers and clock trunk, and the spine stages
in the central channel at each column.*

## Targets and results

Figures come from the runs in runs/README.rst: runs 7 and 9 (slice) and
runs 12 and 13 (top). Slice figures come from the sources of commit
7a78950, rebuilt unchanged on c9d51fd. The top's run 13a comes from commit
2ab064a (finished by hand from its routed database, see run 13). Run 13b
was placed and routed by the stage scripts of commit 4496607 and finished,
streamed and signed off by those of commit e6e7263. The
bench, coverage and mutant figures are sign-off's own from run 9. Every
figure that rests on the SRAM macros (typical view only, 10% derate) is an
estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| egress rate, power virus | 1,000 beats per 1,000 cycles on every slice | 1,000 | bench run `workload`, RTL and slice netlist | met |
| egress rate, 1,500-byte broadcast | 1,000 beats per 1,000 cycles | 1,000 | bench run `broadcast` | met |
| egress rate, 60-byte frames | one beat a cycle | 1,000 | bench run `small` | met |
| egress rate, 2 to 4 copies of 1,500 bytes | one beat a cycle | 973, 955, 965 | bench | open (review row 21) |
| bench, coverage, mutants | pass, 90%, bars | pass, pass, pass | run 9 | met |
| slice setup at SS, 943 ps | WNS >= 0 | +0.6 ps | run 9 | met |
| slice hold at FF | WNS >= 0 | -2.5 ps on 5 egress outputs | run 9 | open |
| slice DRC, LVS, antenna, routing | clean | pass (DRC on 68 of 336 windows) | run 9 | met |
| slice gate-level bench, equivalence, crossings | pass | pass | run 9 | met |
| slice static IR drop | 0.4% | 0.97% | run 9 | open |
| slice clock slew | 60 ps | 63.3 ps at TT on 16 pins | run 9 | open |
| slice scan chains | four, shifting | 3,986 to 3,987 flops each, shift simulation passes | own check, run 9 | met |
| slice cells | about 24,000 planned | 48,310 after synthesis and scan, 57,024 routed | run 7 | size corrected in the specification |
| top's own cells | about 13,000 planned | 19,478 after synthesis, 21,455 at placement | run 8 | size corrected in the specification |
| slice outline | about 1:2.5 at 53% | 113.1 x 279.7 um, 52.9% | run 7 | met |
| SLVT share | at most 28% per level | slice 10.1%, top 3.4% | runs 7 and 10 | met |
| channels | at most 12 um | 11.964 and 11.976 um | run 10 | met |
| top global route | no overflow, channel under 80% | channel: no overflow, 74 to 76% by the router's count; 40 overflows at its west mouth (x 20 to 23 um) | run 13b | open (mouth) |
| top detailed route | clean | 30 router markers after 20 rounds, all in the west strip | run 13b | open |
| top setup at SS | WNS >= 0 | -55.1 ps on the global route, -83.4 ps at sign-off (72 endpoints) | run 13b | open |
| top hold at FF | WNS >= 0 | -27.1 ps on the global route, -63.9 ps at sign-off (func), -78.7 ps in shift | run 13b | open |
| core_clk insertion, partitions included | at most 595 ps | 702 to 797 ps at SS (mean 736), flat timing with both levels | own check, run 13b | open |
| lite_clk insertion | at most 714 ps | 727 to 732 ps at SS, flat timing | own check, run 13b | open |
| skew per domain | within 100 ps | core_clk 95.3 ps at SS and 129.8 ps at FF (flat timing, both levels); lite_clk 4.9 ps | own check, run 13b | open (FF) |
| top scan chains | four, shifting, 36 on ports | 1,671 to 1,672 flops along one path; all 36 chains shift on the final netlist with every slice as its final netlist | own check, run 13b | met |
| top static IR drop | 2.0% | 4.69% VDD, 4.78% VSS | sign-off, run 13b | open |
| top DRC, LVS | clean | LVS: 2 supply-to-signal shorts on M3 beside stage 0, otherwise matched; DRC not finished (stopped after 573 windows, 75 minutes) | sign-off, run 13b | open |
| BIST on all 32 SRAMs, final netlist | pass | passes with all eight slices as their routed netlist, top as RTL | own check | open for the top's netlist |
| four-state run, no unknown control output | pass | pass on RTL | own check | met |

## What is closed and what is open

Closed: every unit at full size, the bench with its twelve runs, coverage
and the mutant bars, the slice's layout to GDS with sign-off passing on
timing setup, DRC, LVS, antennas, routing, gate-level simulation,
equivalence, crossings and power, and the own checks that run on the slice
(scan shift, outline, SLVT share, four-state run on the RTL). At the top:
the central channel no longer overflows and runs under 80% (run 13), and
the top reaches GDS from the sources by `make top-gds`.

Open, in the order of the work ahead:

- The top's timing: setup -83 ps and hold -64 ps (func, FF) and -79 ps
  (shift) at sign-off. The stages' taps come out about 115 ps after the
  strip's at FF on the extracted route; the global-route stage balances
  them at SS only. The ECO stage that would repair setup and hold stops in
  pin access (DRT-0297) on the routed database, whose instance name table
  no longer answers every lookup after the global-route stage's clock
  rebalance (cause not found); the finish stage works round it through a
  DEF, the ECO does not yet.
- The top's electrical slew (156 pins over 320 ps at SS) and clock slew
  (up to 120 ps at TT): nothing repairs slew after global routing.
- The top's static IR drop (4.69% VDD, 4.78% VSS against 2.0%), worst on
  the central channel's rails.
- 30 router markers in the west strip (LVS finds 2 shorts among them); 40
  global-route overflows at the channel's west mouth; the top's DRC has no
  finished run (it takes hours in sign-off's windows).
- core_clk insertion: 702 to 797 ps at SS in flat timing, against 595 ps,
  with 130 ps of skew at FF; lite_clk 732 ps against 714 ps. Flat timing
  leaves 1,621 drivers without parasitics, which it reports as a failure.
- The top's gate-level runs stop on the slices' RTL assertions in the first
  cycles, before the reset has come down the spine.
- Sign-off's RTL comparison of the top finds 2,045 registers whose next
  state differs from the RTL, with 187 and 155 registers unpaired; not yet
  traced.
- Slice IR drop (0.97% against 0.4%), output hold (-2.5 ps) and clock slew
  at TT (63 ps).
- Two to four copies of 1,500-byte frames to one slice run at 955 to 973
  beats per 1,000 cycles (design review row 21).
- Own checks on the top's final data still to run: the IR drop summed over
  both levels and BIST with the top's final netlist (the scan shift through
  all 36 chains passes on it; flat timing runs and fails as above).
- Mutant survivors that sign-off notes under its bar (for example in
  hrw_copy_sched and hrw_mbist reset branches) have no better test yet.
- RTL freeze is not declared: the top's timing and the RTL comparison above
  may still call for RTL changes.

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
4780390, run the same way, it passed in 17.4 minutes (1,041 s).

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
that chain while it stops in pin access, and `TOP_FINISH_FROM=6_3_eco`
puts it back); and `make model` (regenerates tests/cases from the reference
model). Build outputs go to build/.

## Documents

- doc/specification.rst: the design, its pipeline, rates, resets, floorplan and budgets
- doc/interface.rst: ports, stream rules, registers and the outcome where requests meet
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: notes for the chip that places the block
- runs/README.rst: the table of runs and their records
