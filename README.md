# Rainy-HRW

Rainy-HRW is the tool-side egress rewrite block of a network packet broker,
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner. A top level takes
frames from the packet buffer on a 256-bit AXI4-Stream and broadcasts them
down a pipelined spine to eight hardened header-rewrite slices. Each slice
emits up to four copies of every frame it takes, each with a patched rewrite
head in front and an 8-byte timestamp trailer behind, to one 200GbE MAC. The
block is configured over AXI4-Lite and carries a memory BIST for its 32
SRAMs.

<img src="runs/top_route.png" width="260" alt="hrw_top after detailed routing and the ECO, with its clock trunk">

*The finished top of run 21: eight slices (grey) in two rows, the west strip
with the ingress, registers and stage 0, the spine stages in the central
channel, registers in blue, logic in green, clock gates, clock and delay
buffers in orange, and the clock trunk in red, each buffer joined to its
loads: up the strip, east to the centre, and as an H-tree to the middle of
each half and the eight slice pins, its buffers in the vertical channels.*

The design is **not signed off**. Run 21 built both levels from one commit
(3ebc262) with `make signoff`: the slice again from its clock stage, the top
on its views from the floorplan on. The top's trunk nets that the global
route lays along the central channel, where the rails' via stacks leave the
wide M6 no room, now get guides of their own over the slices; routed, the
eight slice clock pins come at 313.5 to 321.7 ps at SS (run 20: 334 to 348),
within 8.2 ps of each other. The slice's sign-off ends OPEN on setup alone
(-4.8 ps at SS on 6 endpoints; run 19: -14.7 on 29); its clock slew, hold,
IR drop, DRC, LVS and gate-level runs pass. The top's sign-off ends
SIGNOFF FAIL: on one pin over the slew limit (350.1 ps against 320, a new
miss), and on the pending rows of IR drop and DRC, which went stale because
both now pass (static drop 1.73% on VDD, run 20: 2.12%; DRC on its sampled
windows); the rows are removed. It is OPEN on setup (-22.4 ps at SS on one
endpoint; run 20: -21.2 on 28), 8 routing markers on M3 at the supply's via
stacks, 2 of them LVS shorts, and the level check. Hold now meets at every
corner (run 20: -0.3 ps). Flat timing of both levels puts `core_clk` at
527.7 to 602.5 ps at SS (run 20: 540.8 to 633.4), 7.5 ps over its 595 ps,
with skew 74.8 ps at SS and 81.8 ps at FF; `lite_clk` at 583.9 ps; setup
-22.4 ps, hold +1.1 ps at SS and +3.5 ps at FF.
See runs/README.rst, run 21, and the open list below.

## Targets and results

Figures come from run 21 (runs/README.rst): both levels built from the
sources of commit 3ebc262 by `make signoff`, which ran `signoff run` at each
level and then the own checks. Rows marked with an earlier run were not
measured again on run 21. Every figure that rests on the SRAM macros
(typical view only, 10% derate) is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| clocks and modes | core_clk 943 ps, lite_clk 1,886 ps, scan 10 ns; func and shift | constraints per mode, every endpoint constrained | sign-off, run 19 | met |
| egress rate, every mix | 1,000 beats per 1,000 cycles: power virus, broadcast, 60-byte frames, 2, 3 and 4 copies | 1,000 for each mix at CONTEXTS 4, 8 and 16 | `make ci-rates`, and sign-off's bench at 4 | met |
| first beat within 9 cycles of scheduling | at most 9 | the bench's assertion holds in every run; the worst count is not reported | bench | met |
| residue loop in one cycle | one cycle | the loop is one register stage in the RTL and meets setup in the slice | sign-off, run 18a | met |
| bench, coverage, mutants | pass, 90%, bars | pass; slice 100% of lines and branches; mutants 90% (control 95%) | sign-off, run 19 | met |
| slice setup at SS | WNS >= 0 | -4.8 ps (6 endpoints, 13.7 ps in all: `u_body_writer.tracker_taken[0]` to entry data of `g_buffer[0]`, about 20 levels of logic) (run 19: -14.7 on 29) | sign-off, run 21 | open |
| slice hold at FF | WNS >= 0 | +7.2 ps | sign-off, run 21 | met |
| slice clock slew and skew | 60 ps, 100 ps | pass: skew 62.2 ps; the register at 62.1 ps of clock slew in run 19 now has a tree buffer of its own | sign-off, run 21 | met |
| slice slew | 320 ps | pass (the split gates' test enables buffered per cluster) | sign-off, run 21 | met |
| slice DRC, LVS, routing | clean | pass | sign-off, run 21 | met |
| slice gate-level bench, equivalence, crossings | pass | pass | sign-off, run 21 | met |
| slice static IR drop | 0.4% | 0.27% | sign-off, run 21 | met |
| slice outline | 31,630 um2 (113.076 x 279.720 um), 1:2.5 | 31,630 um2 (113.076 x 279.720 um), 55.8% of the core | sign-off, run 21 | met |
| slice cells | about 24,000 planned, corrected in the specification | 50,441 after synthesis, 60,498 routed | run 21 | see the Size section |
| top's own cells | about 13,000 planned, corrected | 19,571 after synthesis, 29,614 routed | run 21 | see the Size section |
| SLVT share | at most 28% per level | slice 15.2% (run 21, flow's count), top 9.4% (run 21) | own check (targets-slice, targets-top) | met |
| 32 SRAMs | 4 per slice | 32 placed and on the grid | sign-off macros, run 21 | met |
| floorplan and channels | two rows of four, channels at most 12 um | two rows of four, channels 11.964 um and 11.976 um between the rows | own check (targets-top), run 21 | met |
| layers | slices M1 to M6, top to M7, M8 and M9 supply | as stated | sign-off routing and grid, run 19 | met |
| top global route | no overflow, channel under 80% | no overflow; the channel's worst column at 52.1% of its tracks; the wide rule kept on every trunk net; 3 trunk nets guided off the channel | run 21 | met |
| top detailed route | clean | 4 markers after 30 rounds, 8 after the ECO's 20, all 8 at sign-off, all on M3 beside the supply's via stacks (5 spacings to VSS at x 6 to 16 um and 266 um, 3 shorts at x 138, 141 and 268 um) | sign-off, run 21 | open |
| top DRC | clean | pass on the deck's 604 sampled windows of 3,016 (the pending row of run 20's markers made the check FAIL and is removed) | sign-off, run 21 | met on the sampled windows |
| I/O delays at the ports | as the requirements give | constrained as given | constraints | met |
| top setup at SS | WNS >= 0 | +5.2 ps after the global route's repair, -43.2 ps extracted before the ECO, +3.2 ps on the ECO's own timing, -22.4 ps after it and at sign-off (one endpoint, `u_ingress.word_credit[0][0]` to `word_credit[0][8]`) (run 20: -21.2 on 28) | sign-off, run 21 | open |
| top hold at FF | WNS >= 0 | +3.4 ps at FF at sign-off, met at every corner and mode (-21.6 ps extracted before the ECO; run 20: -0.3 ps) | sign-off, run 21 | met |
| top slew and capacitance | 320 ps | one pin over: `_26696_/C` at 350.1 ps, the end of a 73 um two-pin net in the west strip (new in run 21) | sign-off, run 21 | open |
| core_clk insertion, partitions included | at most 595 ps | 527.7 to 602.5 ps at SS (mean 560.6), flat timing with both levels (run 20: 540.8 to 633.4) | own check, run 21 | open |
| lite_clk insertion | at most 714 ps | 580.1 to 583.9 ps at SS, flat timing (run 20: 598.8 to 602.8) | own check, run 21 | met |
| skew per domain | within 100 ps | core_clk 74.8 ps at SS and 81.8 ps at FF (run 20: 92.5 and 85.7); lite_clk 3.8 ps | own check, run 21 | met |
| top static IR drop at 1.25 x the virus power | 2.0% | 1.73% VDD, 1.24% VSS (run 20: 2.12% and 1.49%) | sign-off, run 21 | met |
| IR drop summed over both levels | 2.4% at every instance | worst 1.73% VDD at clock_delay_118 and 1.24% VSS at hold7855, both top cells | own check (targets-top), run 21 | met |
| top LVS | clean | 2 shorts (VDD to `take_north[1]` and `u_spine_stage_1/_366_`, VSS to `spine_data[621]`), router markers on M3 at the supply's via stacks | sign-off, run 21 | open |
| scan shift | 4 chains a slice, 36 at the top's ports, 100 MHz | slice: 4 chains of 4,155 and 4,156 flops; top: all 36 chains at the ports shift on the final netlists | own check, run 21 | met |
| BIST on all 32 SRAMs, final netlist | pass | passes with the slice's final netlist and with the top and its eight slices final | own check, run 21 | met |
| four-state run, no unknown control output | pass | pass on the RTL | own check, run 21 | met |

## What is closed and what is open

Closed: every unit at full size; the rate of every traffic mix at 4, 8 and
16 contexts; the bench with its twelve runs, coverage and the mutant bars;
at the slice, its outline (the frozen 31,630 um2), slew and clock slew,
skew, hold, IR drop, DRC, LVS and gate-level runs at sign-off (run 21); at
the top, hold at every corner, static IR drop on both rails, the clock
checks, its macros check on the final slice views, its global route with no
overflow and the trunk on M6 and M7 with the slice pins within 8.2 ps of
each other, the ECO in the chain (run 21); scan shift on all 36 chains,
the four-state run and gate-level BIST with every netlist final (run 21).

Open, in the order of the work ahead:

- The `core_clk` insertion: 527.7 to 602.5 ps at SS in flat timing against
  595 (run 21; runs 18 to 20: up to 743.8, 789.7 and 633.4). The top's
  trunk now reaches the slice pins at 313.5 to 321.7 ps, within its 320 ps
  share but for 1.7 ps; the rest is the slice's own tree, whose latest
  registers sit 317 ps behind its pin against the 275 ps that the budget
  leaves it (specification, Clock budgets). Three attempts and the guided
  trunk are on record (runs 18 to 21), each with its segments and cause.
- The top's setup: -22.4 ps at SS on one endpoint (run 21). Each ECO
  repairs with 30 ps to spare on its own timing but reaches only +3.2 ps
  here, and the reroute of its changed nets takes about 25 ps (runs 19 to
  21).
- The slice's setup: -4.8 ps at SS on 6 endpoints, about 20 levels of logic
  from a body-writer tracker register into a buffer entry's data (run 21).
  Its two ECO rounds each lost 35 to 47 ps of their repair to the reroute.
- The top's routing, LVS and DRC: the ECO's routing ends with 8 markers, all
  on M3 beside the supply's via stacks, whose 0.5 um M3 pads sit on every
  rail under every M7 strap in the channel and the west strip; 2 of them
  are the LVS shorts; DRC passes on its sampled windows. The fix still to
  make is in the grid script.
- One pin over the slew limit at the top (350.1 ps against 320 on a 73 um
  net in the west strip), new in run 21.
- The top's level check waits for the slice's SIGNOFF PASS.
- Mutant survivors: five are argued to be equivalent in function, not
  proved; the FRAMES counter's carry is caught only by the `counters` run
  outside sign-off.
- Release 1.0 is not named. The first run from a fresh clone (commit
  e06124a, run 19's flow) ran `make signoff` in 5 h 48 min and `make
  handoff` (144 files) in 146 s; it reproduced the slice's figures exactly,
  but its top differs from run 19's, which was built on first-round slice
  views (runs/README.rst, release run 1). Run 21 is the first build of both
  levels from one commit; a fresh-clone run of its commit is still to come.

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

On a fresh clone of commit 73f24f5, which holds run 21's flow, with only
PATH set and an empty HOME, `.ci/run` passed in 23.9 minutes (1,433 s),
run at the lowest priority beside run 21's top sign-off. Earlier: commit
7f54f51 (run 20) in 22.9 minutes, da38f3e (run 19) in 16.4 minutes, ac1307a (run 18)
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
17's databases it took 141 s, 146 s in release run 1, and 149 s on run 21's
(144 files, 1,256 MB).
doc/integration.rst describes the views, and runs/handoff/ keeps run 21's
IR pictures. The views come from a design that is not signed off.

## Documents

- doc/specification.rst: the design, its pipeline, rates, resets, floorplan and budgets
- doc/interface.rst: ports, stream rules, registers and the outcome where requests meet
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: notes for the chip that places the block
- runs/README.rst: the table of runs and their records
