# Rainy-HRW

Rainy-HRW is the tool-side egress rewrite block of a network packet broker,
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner. A top level takes
frames from the packet buffer on a 256-bit AXI4-Stream and broadcasts them
down a pipelined spine to eight hardened header-rewrite slices. Each slice
emits up to four copies of every frame it takes, each with a patched rewrite
head in front and an 8-byte timestamp trailer behind, to one 200GbE MAC. The
block is configured over AXI4-Lite and carries a memory BIST for its 32
SRAMs.

<img src="runs/top_route.png" width="260" alt="hrw_top after detailed routing, with its clock trunk">

*The routed top of run 20: eight slices (grey) in two rows, the west strip
with the ingress, registers and stage 0, the spine stages in the central
channel, registers in blue, logic in green, clock gates, clock and delay
buffers in orange, and the clock trunk in red, each buffer joined to its
loads: up the strip, east to the centre, and as an H-tree to the middle of
each half and the eight slice pins, its buffers in the vertical channels.*

The design is **not signed off**. Run 20 is the third attempt at the clock
budget, on the top alone, placed and routed on run 19's final slice views:
the trunk's buffers stand in the vertical channels off the crowded central
channel, each slice pin has a buffer of its own, and each tap of the top's
registers a feed buffer of its own. Routed, its trunk runs on M6 and M7
almost alone and reaches the slices' clock pins at 334 to 348 ps at SS
(run 19: 470 to 502). In flat timing ``core_clk`` now reaches its registers
at 540.8 to 633.4 ps at SS, skew 92.5 ps at SS and 85.7 ps at FF (within
the 100 ps), ``lite_clk`` at 598.8 to 602.8 ps (within its 714 ps); the
insertion is still 38 ps over its 595 ps, which the slice's own tree (241
to 319 ps) would have to give back. The top's setup is -21.2 ps at SS (28
endpoints) and its hold -0.3 ps at FF (one endpoint), against -41.9 and
-45.6 ps on run 19. The top's sign-off run ends SIGNOFF FAIL on two
checks: static IR drop of 2.12% on VDD against 2.0%, where six strong clock
buffers of the new trunk stand within 2 um of each other at the west strip,
and 2 DRC markers (M5 spacing of VDD to an egress pin's wire at the north
edge); it is OPEN on setup, hold, 5 routing markers, 1 LVS short and the
level check. The slice is run 19's: its sign-off ends SIGNOFF FAIL on
setup (-14.7 ps) and one register's clock slew (62.1 ps at TT against 60).
The flow now holds the next fixes (feed buffers of a quarter the size, the
trunk cleared of the tree builder's repair buffers, the slice's sinks on
branch nets buffered), which run 20 did not use. Two routed trials of them (20b and
20c) came out later than run 20 (up to 389 and 414 ps at the slice pins),
each with some trunk net run along the central channel through its rails'
via stacks; keeping the trunk off the channel's rows is the next fix. A clean rebuild of commit
e06124a (run 19's flow) from a fresh clone ran `make signoff` and `make
handoff` end to end (release run 1 in runs/README.rst).
See runs/README.rst, run 20, and the open list below.

## Targets and results

Figures come from runs 19 and 20 (runs/README.rst). The slice's are run
19's, built from the sources of commits 23bdb8f to 3f03dda; the top's are
run 20's, built from commit a0c682a on run 19's final slice views; both
signed off with `signoff run ... --record`. Rows marked run 19, 18, 17 or
15 were not measured again on run 20; the gate-level runs of the top's
final netlist (scan shift, BIST) were not repeated on run 20. Every figure that rests on the SRAM macros
(typical view only, 10% derate) is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| clocks and modes | core_clk 943 ps, lite_clk 1,886 ps, scan 10 ns; func and shift | constraints per mode, every endpoint constrained | sign-off, run 19 | met |
| egress rate, every mix | 1,000 beats per 1,000 cycles: power virus, broadcast, 60-byte frames, 2, 3 and 4 copies | 1,000 for each mix at CONTEXTS 4, 8 and 16 | `make ci-rates`, and sign-off's bench at 4 | met |
| first beat within 9 cycles of scheduling | at most 9 | the bench's assertion holds in every run; the worst count is not reported | bench | met |
| residue loop in one cycle | one cycle | the loop is one register stage in the RTL and meets setup in the slice | sign-off, run 18a | met |
| bench, coverage, mutants | pass, 90%, bars | pass; slice 100% of lines and branches; mutants 90% (control 95%) | sign-off, run 19 | met |
| slice setup at SS | WNS >= 0 | -14.7 ps (29 endpoints: enables of split gates, body-writer paths) | sign-off, run 19 | open |
| slice hold at FF | WNS >= 0 | +7.0 ps | sign-off, run 19 | met |
| slice clock slew and skew | 60 ps, 100 ps | skew 71.5 ps; clock slew 62.1 ps at TT on one register (`u_merge.order_words_m1[0][2]`) | sign-off, run 19 | open (slew) |
| slice slew | 320 ps | pass (the split gates' test enables buffered per cluster) | sign-off, run 19 | met |
| slice DRC, LVS, routing | clean | pass | sign-off, run 19 | met |
| slice gate-level bench, equivalence, crossings | pass | pass (24 of 24 gate-level runs) | sign-off, run 19 | met |
| slice static IR drop | 0.4% | 0.28% | sign-off, run 19 | met |
| slice outline | 31,630 um2 (113.076 x 279.720 um), 1:2.5 | 31,630 um2 (113.076 x 279.720 um), 55.8% of the core | sign-off, run 19 | met |
| slice cells | about 24,000 planned, corrected in the specification | 50,441 after synthesis, 60,470 routed | run 19 | see the Size section |
| top's own cells | about 13,000 planned, corrected | 19,579 after synthesis | run 19 | see the Size section |
| SLVT share | at most 28% per level | slice 14.3% (run 19), top 9.2% (run 20) | own check (targets-slice, targets-top) | met |
| 32 SRAMs | 4 per slice | 32 placed and on the grid | sign-off macros, run 19 | met |
| floorplan and channels | two rows of four, channels at most 12 um | two rows of four, channels 11.964 um and 11.976 um between the rows | own check (targets-top), run 20 | met |
| layers | slices M1 to M6, top to M7, M8 and M9 supply | as stated | sign-off routing and grid, run 19 | met |
| top global route | no overflow, channel under 80% | no overflow; the channel's worst column at 47.7% of its tracks (M6 up to 59.9%); the wide rule given up on one H-tree net | run 20 | met |
| top detailed route | clean | 7 markers after 30 rounds and after the ECO's 20; 5 at sign-off (2 M3 spacings to VSS at x 6 and 11 um, an M5 spacing and end of line of VDD to `m0_axis_tdata[200]` at the north edge, 1 M3 short at x 143 um) | sign-off, run 20 | open |
| top DRC | clean | 2 markers of M5.S.2 at (107.96, 578.91 um), the router's M5 spacing at the north edge (the deck ran on 604 of 3,016 windows) | sign-off, run 20 | open |
| I/O delays at the ports | as the requirements give | constrained as given | constraints | met |
| top setup at SS | WNS >= 0 | +8.8 ps at the tree, -2.6 ps on the global route, -74.6 ps extracted before the ECO, -21.2 ps after it and at sign-off (28 endpoints, `command_valid` to `spine_desc[249]`); flat timing -21.2 ps (run 19: -41.9) | sign-off, run 20 | open |
| top hold at FF | WNS >= 0 | -19.7 ps extracted before the ECO; -0.3 ps at sign-off and in flat timing (one endpoint, `u_ingress.timestamp_high[37]` to `spine_desc[261]`) (run 19: -45.6) | sign-off, run 20 | open |
| core_clk insertion, partitions included | at most 595 ps | 540.8 to 633.4 ps at SS (mean 587.1), flat timing with both levels (run 19: 678.4 to 789.7) | own check, run 20 | open |
| lite_clk insertion | at most 714 ps | 598.8 to 602.8 ps at SS, flat timing (run 19: 729.2 to 734.0) | own check, run 20 | met |
| skew per domain | within 100 ps | core_clk 92.5 ps at SS and 85.7 ps at FF (run 19: 111.3 and 142.9); lite_clk 4.1 ps | own check, run 20 | met |
| top static IR drop at 1.25 x the virus power | 2.0% | 2.12% VDD at a clock leaf buffer in the west strip (1.7, 253.3 um), 1.49% VSS (run 19: 1.63% and 1.29%) | sign-off, run 20 | open |
| IR drop summed over both levels | 2.4% at every instance | worst 2.12% VDD and 1.49% VSS, both at the top's own cells | own check (targets-top), run 20 | met |
| top LVS | clean | 1 short (VDD to `spine_data[717]` on M3 at x 143 um, beside the first column's channel mouth), a router marker | sign-off, run 20 | open |
| scan shift | 4 chains a slice, 36 at the top's ports, 100 MHz | slice: 4 chains of 4,155 and 4,156 flops; top: all 36 chains at the ports (1,677 to 4,156 flops) shift on the final netlists | own check, run 19 | met |
| BIST on all 32 SRAMs, final netlist | pass | passes with the slice's final netlist and with the top and its eight slices final | own check, run 19 | met |
| four-state run, no unknown control output | pass | pass on the RTL | own check, run 19 | met |

## What is closed and what is open

Closed: every unit at full size; the rate of every traffic mix at 4, 8 and
16 contexts; the bench with its twelve runs, coverage and the mutant bars;
at the slice, its outline (the frozen 31,630 um2), slew (the split gates'
test enables), hold, IR drop, DRC, LVS and gate-level runs at sign-off (run
19); at the top, its macros check on the final slice views, its global
route with no overflow, the ECO in the chain without losing any net's
wires, the clock skew of both domains and the ``lite_clk`` insertion (run
20); scan shift on all 36 chains and gate-level BIST with every netlist
final (run 19's top).

Open, in the order of the work ahead:

- The ``core_clk`` insertion: 540.8 to 633.4 ps at SS in flat timing
  against 595 (run 20, the third attempt; runs 18 and 19: up to 743.8 and
  789.7). The top's trunk reaches the slice pins at 334 to 348 ps; two
  repair buffers that the tree builder put on the centre's nets cost about
  25 ps of it, and the flow now takes them out (trial 20b, routed only:
  317 to 322 ps on one half, 385 to 389 ps on the other, whose centre net
  ran along the channel; trial 20c, with the halves' buffers on the
  centre's side, 392 to 414 ps, its half nets run along the channel). Which
  trunk nets the router runs along the channel changes from run to run, and
  the flow does not yet hold them off it. The rest is the slice's
  tree, 241 to 319 ps from its pin, against the 275 ps that the budget
  leaves it (specification, Clock budgets). Three attempts are on record
  (runs 18, 19, 20), each with its segments and cause.
- The top's static IR drop: 2.12% on VDD against 2.0% (run 20), at the west
  strip, where the new trunk's last strip buffer and five feed buffers, all
  BUFx16f, stand within 2 um of each other beside the edge where the first
  strap pair has no stacks. The flow now makes the feeds BUFx4f; not yet
  built.
- The top's setup (-21.2 ps at SS, 28 endpoints in the first spine stage)
  and hold (-0.3 ps at FF, one endpoint): the ECO repairs to +5.1 ps on its
  own timing and loses about 26 ps once its changed nets are routed.
- The slice's setup (-14.7 ps on 29 endpoints): the enables of a stream
  queue entry's split gates come through a chain of eight BUFx2 wire
  buffers that the resizer built, and each ECO round's repair is undone
  once its nets are rerouted (two rounds and a trial third on record); one
  register's clock slew is 62.1 ps at TT against 60, on a register that the
  tree builder hung on a branch net (the flow now gives such sinks a buffer
  of their own; not yet built).
- The top's routing and DRC: 5 markers after the ECO (2 M3 spacings to VSS
  in the west strip, an M5 spacing of VDD to an egress wire at the north
  edge, which DRC finds too, and 1 M3 short at the first column's channel
  mouth, which LVS sees).
- Mutant survivors: five are argued to be equivalent in function, not
  proved; the FRAMES counter's carry is caught only by the `counters` run
  outside sign-off.
- Release 1.0 is not named. The first run from a fresh clone (commit
  e06124a, run 19's flow) ran `make signoff` in 5 h 48 min and `make
  handoff` (144 files) in 146 s; it reproduced the slice's figures exactly,
  but its top differs from run 19's, which was built on first-round slice
  views (runs/README.rst, release run 1).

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

After the freeze one RTL batch was made, each change with its reason in its
commit and in the specification: the body port serving the copies' reads
first (review row 21), a descriptor queue ahead of the contexts with
`CONTEXTS` at 4 (the rates at 4 to 16 contexts), the registered idle flag
of the ingress (the top's worst setup path of run 17), and BIST waiting for
frames still to send (review row 30). The slice grew to 50,445 cells after
synthesis, and run 18's routed cells and macros (17,116 um2) would fill 55.6% of the frozen core.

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
(`scripts/check_floorplan.tcl`). It also runs two checks of the RTL
testbench that sign-off's bench does not. `make ci-rates` builds the
testbench with Verilator at 4, 8 and 16 contexts and runs the power virus,
the broadcast, the small-frame and the 2- to 4-copy runs on each build; it
prints the beats per 1,000 cycles of the slowest slice for each count and
run, and fails unless every figure is at least 1,000 (a missing figure, a
failed or timed-out run or an unparsed line fails it too). `make
ci-counters` runs the bench run `counters`, which admits 66,560 frames so
that `FRAMES` carries into its third byte; at about 135,000 cycles it is
too long for sign-off's list of bench runs.

On a fresh clone of commit 7f54f51, which holds the flow after run 20,
with only PATH set and an empty HOME, `.ci/run` passed in 22.9 minutes
(1,376 s), run at the lowest priority beside the release run and a top
build. Earlier: commit da38f3e (run 19) in 16.4 minutes, ac1307a (run 18)
in 17.6 minutes, 7a52404 (run 17) in 13.3 minutes, 2236bd4 in 17.1, 0b242ed
(run 15) in 17.8.

`make signoff` builds every level from the sources to GDS, runs `signoff`
on each and then the project's own checks (`tests/sim.mk` for the
four-state run, the scan shift simulation and gate-level BIST;
`scripts/targets/targets.mk` for the targets that `signoff` does not measure
and flat timing). The slice's sign-off runs beside the top's build and the
own simulations beside the top's sign-off; flat timing runs alone, since its
two timing sessions and the top's sign-off do not fit in memory together. It
takes hours and runs outside CI.

Stage targets: `make slice-synth` through `slice-place`, `slice-clock-tree`,
`slice-global-route`, `slice-detail-route`, `slice-eco` (the first ECO round; `slice-final` takes a second round on its extracted database), `slice-final`,
`slice-gds` and `slice-abstract`; `make top-synth` through `top-place`,
`top-groute` (a trial route of the placed top), `top-clock-tree`,
`top-global-route`, `top-detail-route`, `top-eco`, `top-final` and
`top-gds` (`top-final` takes the ECO's database;
`TOP_FINISH_FROM=6_2_detail_route` takes the routed one); and `make model`
(regenerates tests/cases from the reference model). Build outputs go to
build/.

## Hand-off

`make handoff`, after `make signoff`, builds the views for chip integration
into build/handoff: the top's GDS with its slices and the slice's own, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF per
corner, SDC per mode and corner, the power-virus activity, IR tables and
pictures per rail, the timing reports of both levels and of flat timing,
the bump map, and MANIFEST.csv with each file's size and sha256. It reads
the final databases and sign-off's outputs, rebuilds nothing, and stops
when any of them is missing or when sign-off ran on other databases. On run
17's databases it took 141 s; it has not been run on runs 18 and 19.
doc/integration.rst describes the views, and runs/handoff/ keeps run 17's
IR pictures. The views come from a design that is not signed off.

## Documents

- doc/specification.rst: the design, its pipeline, rates, resets, floorplan and budgets
- doc/interface.rst: ports, stream rules, registers and the outcome where requests meet
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: notes for the chip that places the block
- runs/README.rst: the table of runs and their records
