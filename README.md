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
its whole sign-off run ends SIGNOFF FAIL: setup misses by 14.7 ps on 40
endpoints, slew by 9 ps on 19 scan-enable pins and clock slew at the
typical corner on 2 pins, while its IR drop, hold, gate-level runs, DRC and
LVS pass. The top's latest layout is run
14, signed off on every check but DRC (and the RTL-only checks, which CI
runs). Its netlist now matches the RTL, and its grid is fed from the
bumps. It does not pass: setup and hold miss by 79 and 68 ps, since the ECO
stage that repairs them did not converge in routing; the static IR drop
reads 4.2% in the central channel's west mouth; 23 router markers remain;
and the top's gate-level runs stop on the slices' assertions before the
reset reaches them. See runs/README.rst, run 14, and the open list below.

<img src="runs/top_route.png" width="200" alt="hrw_top after detailed routing">

*The top after detailed routing (run 14): eight slices in two rows under the
M7 straps, the west strip with the ingress, registers and clock trunk, and
the spine stages in the central channel at each column.*

## Targets and results

Figures come from the runs in runs/README.rst: run 15 (slice) and runs 12
to 14 (top). The slice's figures come from the sources of commit 0b242ed. The top's run 14 was built by the
stage scripts of commit cbbc81b (its ECO stage stopped unconverged, and the
finish stage took the routed database, as the make files now do by default)
and signed off on it without DRC; its figures are written down in the
commit that follows it. The
bench, coverage and mutant figures are sign-off's own from run 15 (slice). Every
figure that rests on the SRAM macros (typical view only, 10% derate) is an
estimate.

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
| top's own cells | about 13,000 planned | 19,478 after synthesis, 21,455 at placement | run 8 | size corrected in the specification |
| slice outline | about 1:2.5 at 53% | 113.1 x 279.7 um, 53.1% | own check, run 15 | met |
| SLVT share | at most 28% per level | slice 10.7%, top 3.4% | runs 15 and 10 | met |
| channels | at most 12 um | 11.964 and 11.976 um | run 10 | met |
| top global route | no overflow, channel under 80% | channel: no overflow, 73.7 to 76.0% by the router's count; 81 overflows at its west mouth (x 10 to 30 um) | run 14 | open (mouth) |
| top detailed route | clean | 23 markers at sign-off after 20 rounds: 18 M3 spacings to the strip's supply stacks, 1 M2 spacing, 4 M3 shorts beside stage 1 | run 14 | open |
| top setup at SS | WNS >= 0 | -50.3 ps on the global route, -79.4 ps at sign-off (77 endpoints); +5.2 ps after the ECO's repair, whose route did not converge | run 14 | open |
| top hold at FF | WNS >= 0 | -35.0 ps on the global route, -67.6 ps at sign-off (func and shift, 1,507 endpoints) | run 14 | open |
| core_clk insertion, partitions included | at most 595 ps | 726.9 to 837.9 ps at SS (mean 767.7), flat timing with both levels | own check, run 14 | open |
| lite_clk insertion | at most 714 ps | 747.9 to 754.0 ps at SS, flat timing | own check, run 14 | open |
| skew per domain | within 100 ps | core_clk 111.1 ps at SS and 147.5 ps at FF (flat timing, both levels); lite_clk 6.2 ps | own check, run 14 | open |
| top scan chains | four, shifting, 36 on ports | 1,677 to 1,678 flops along one path; all 36 chains shift on the final netlist with every slice as its final netlist | own check, run 14 | met |
| top static IR drop | 2.0% | 3.97% VDD, 4.24% VSS, at the channel's west mouth; 1.0 to 1.7% in the vertical channels | sign-off, run 14 | open |
| top DRC, LVS | clean | LVS: 2 supply-to-signal shorts on M3 beside stage 1, otherwise matched; DRC not run on run 14 (run 13b's stopped unfinished) | sign-off, run 14 | open |
| BIST on all 32 SRAMs, final netlist | pass | passes with the top and all eight slices as their final netlists | own check, runs 13b and 14 | met |
| four-state run, no unknown control output | pass | pass on RTL | own check | met |

## What is closed and what is open

Closed: every unit at full size, the bench with its twelve runs, coverage
and the mutant bars, the slice's layout to GDS with sign-off passing on
timing setup, DRC, LVS, antennas, routing, gate-level simulation,
equivalence, crossings and power, and the own checks that run on the slice
(scan shift, outline, SLVT share, four-state run on the RTL). At the top:
the central channel no longer overflows and runs under 80% (runs 13 and
14), the top reaches GDS from the sources by `make top-gds`, its final
netlist matches the RTL and the synthesis netlist (sign-off's rtl and equiv,
run 14), and BIST passes on all 32 SRAMs with every netlist final (own
check).

Open, in the order of the work ahead:

- The top's timing: setup -79 ps (77 endpoints, ingress to spine) and hold
  -68 ps at FF (1,507 endpoints, strip to stage 0, whose taps arrive after
  the strip's at FF) at sign-off, and slew over 320 ps on 152 pins. The ECO
  stage now reads the routed database through its DEF and repairs setup to
  +5 ps and hold to -17 ps, but its detailed route did not converge (6,759
  markers after three rounds), so run 14 was finished without it.
- The top's static IR drop: 4.0% on VDD and 4.2% on VSS at stage 0 in the
  central channel's west mouth, where the added M7 straps were cut to keep
  the global route's overflow down (81 there). The vertical channels read
  1.0 to 1.7%.
- 23 router markers (18 M3 spacings to the strip's supply stacks, 4 M3
  shorts beside stage 1, of which LVS finds 2, and 1 M2 spacing); the top's
  DRC has no finished run (it takes hours in sign-off's windows).
- The top's clock: slew up to 151 ps at TT on 13 pins (82 in run 13b) and
  port skew 54 ps on one register; core_clk insertion over 595 ps (see the
  flat timing row).
- The top's gate-level runs stopped on the slices' RTL assertions in the
  first cycles (runs 13 and 14), on false reset pulses of up to 7 cycles
  that the reset chain shows after a random start. The assertions now arm
  after 12 cycles of reset; this moved the slice's synthesis netlist, so it
  lands with the slice hardened in run 15, which is in progress.
- The slice's run 15 misses by a few picoseconds on a few pins: setup
  -14.7 ps on 40 endpoints into `u_merge.rotate_data`, whose gated clock
  arrives early; slew of 328.8 ps on 19 scan-enable pins; clock slew of
  84.1 ps at TT on 2 pins. Its static drop (0.33%), hold and gate-level runs
  now pass. Its whole sign-off run is on record but does not pass, so the
  top's level check stays open.
- Two to four copies of 1,500-byte frames to one slice run at 955 to 973
  beats per 1,000 cycles (design review row 21).
- The IR drop summed over both levels: 1.01% at the slices, but the top's
  own cells in the channel's mouth fail it as above (targets-top, run 14).
- Mutant survivors that sign-off notes under its bar (for example in
  hrw_copy_sched and hrw_mbist reset branches) have no better test yet.
- RTL freeze is not declared: the slice's assertions above and its hold,
  slew and drop may still call for RTL changes.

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
4780390, run the same way, it passed in 17.4 minutes (1,041 s), and on
one of commit 463ff5a in 14.9 minutes.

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
