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

*The routed top of run 18: eight slices (grey) in two rows, the west strip
with the ingress, registers and stage 0, the spine stages in the central
channel, registers in blue, logic in green, clock gates, clock and delay
buffers in orange, and the clock trunk in red, up the strip, along the
channel and as an H-tree to the four column points.*

The design is **not signed off**. Run 18 built both levels from the RTL
batch (the body port serving the copies' reads first, a descriptor queue
ahead of four contexts, BIST waiting for frames still to send) with the
clock gates split to the leaves. Every traffic mix of the requirements now
runs at 1,000 beats per 1,000 cycles at 4, 8 and 16 contexts. The slice's
sign-off run (18a) passed setup, hold, clock slew and skew, IR drop, DRC,
LVS and the gate-level runs, and failed on the slew at 63 test enables of
split gates and on its die area, which the floorplan script had sized from
the new synthesis instead of holding the frozen outline (now fixed, not yet
built). The top was routed on the slice's global-route views. Its new ECO
(taps rebalanced and hold repaired on the extracted top) dropped the wires
of untouched nets, so the top was finished from its routed database, with
hold repaired only at the clock stage; the clock's insertion is still over
its 595 ps. The slice's last sign-off run (18c, the same database built again) ends SIGNOFF OPEN on those two, each a pending row. The top's sign-off run on run 18 (without DRC and the function checks, which CI runs on the RTL) ends SIGNOFF FAIL: setup -23.3 ps and hold -44.9 ps at FF, 126 routing markers with one short (none left at the west edge), and the slice's LEF differing from the views it was built on; IR drop passes at 1.70%. See runs/README.rst, run
18, and the open list below.

## Targets and results

Figures come from run 18 (runs/README.rst): both levels built from the
sources of commit b196669, the top placed and routed on the slice's
global-route views (`TOP_SLICE_BUILD`, see the run record), and signed off
with `signoff run ... --record`; rows marked run 17 or 15 were not measured
again. Later commits hold the frozen slice outline, which no run has built
yet. Every figure that rests on the SRAM
macros (typical view only, 10% derate) is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| clocks and modes | core_clk 943 ps, lite_clk 1,886 ps, scan 10 ns; func and shift | constraints per mode, every endpoint constrained | sign-off, run 18 | met |
| egress rate, every mix | 1,000 beats per 1,000 cycles: power virus, broadcast, 60-byte frames, 2, 3 and 4 copies | 1,000 for each mix at CONTEXTS 4, 8 and 16 | `make ci-rates`, and sign-off's bench at 4 | met |
| first beat within 9 cycles of scheduling | at most 9 | the bench's assertion holds in every run; the worst count is not reported | bench | met |
| residue loop in one cycle | one cycle | the loop is one register stage in the RTL and meets setup in the slice | sign-off, run 18a | met |
| bench, coverage, mutants | pass, 90%, bars | pass; slice 100% of lines and branches; mutants 90% (control 95%) | sign-off, run 18a | met |
| slice setup at SS | WNS >= 0 | +3.4 ps | sign-off, run 18a | met |
| slice hold at FF | WNS >= 0 | +5.6 ps | sign-off, run 18a | met |
| slice clock slew and skew | 60 ps, 100 ps | pass, skew 58.2 ps | sign-off, run 18a | met |
| slice slew | 320 ps | 409.8 ps on 63 test enables of split clock gates | sign-off, run 18a | open |
| slice DRC, LVS, routing | clean | pass | sign-off, run 18a | met |
| slice gate-level bench, equivalence, crossings | pass | pass (24 of 24 gate-level runs) | sign-off, run 18a | met |
| slice static IR drop | 0.4% | 0.25% | sign-off, run 18a | met |
| slice outline | 31,630 um2 (113.076 x 279.720 um), 1:2.5 | 32,393 um2 (114.48 x 282.96 um), 54.8% | sign-off, run 18a | open (script fixed) |
| slice cells | about 24,000 planned, corrected in the specification | 50,445 after synthesis, 60,801 routed | run 18 | see the Size section |
| top's own cells | about 13,000 planned, corrected | 19,579 after synthesis | run 18 | see the Size section |
| SLVT share | at most 28% per level | slice 15.3% | flow report, run 18 | met |
| 32 SRAMs | 4 per slice | 32 placed and on the grid | sign-off macros, run 18 | met |
| floorplan and channels | two rows of four, channels at most 12 um | not measured on run 18 (11.964 and 11.976 um on run 17) | own check, run 18 | met on run 17 |
| layers | slices M1 to M6, top to M7, M8 and M9 supply | as stated | sign-off routing and grid, run 18 | met |
| top global route | no overflow, channel under 80% | no overflow; the channel's worst column at 52.4% of its tracks | run 18 | met |
| top detailed route | clean | 126 markers after 30 rounds (117 end-of-line keep-outs on M4 at x 146.4 um) | run 18 | open |
| I/O delays at the ports | as the requirements give | constrained as given | constraints | met |
| top setup at SS | WNS >= 0 | -51.1 ps placed, +8.6 ps at the tree, +5.8 ps on the global route, -23.3 ps at sign-off (28 endpoints, `control_enable` to `spine_desc[260]`) | run 18 | open |
| top hold at FF | WNS >= 0 | -44.9 ps at FF (197 endpoints), -28.1 ps at TT (19), -1.9 ps at SS (1), worst on `m5_axis_tready` into `u_slice_5`; no hold repair after the tree | run 18 | open |
| core_clk insertion, partitions included | at most 595 ps | 665.8 to 743.8 ps at SS (mean 701.7), flat timing with both levels | own check, run 18 | open |
| lite_clk insertion | at most 714 ps | 671.6 to 680.3 ps at SS, flat timing | own check, run 18 | met |
| skew per domain | within 100 ps | core_clk 78.0 ps at SS and 122.5 ps at FF (run 17: 173.7 and 132.4); lite_clk 8.7 ps | own check, run 18 | open (FF) |
| top static IR drop at 1.25 x the virus power | 2.0% | 1.70% VDD, 1.30% VSS (from sign-off's voltage maps) | sign-off, run 18 | met |
| IR drop summed over both levels | 2.4% at every instance | worst 1.85% (run 17) | own check, run 17 | met on run 17 |
| top LVS | clean | 1 short (net5561 to `spine_desc[158]`), a router marker | sign-off, run 18 | open |
| scan shift | 4 chains a slice, 36 at the top's ports, 100 MHz | slice: 4 chains of 4,155 and 4,156 flops shift on the final netlist; top not run on run 18 (all 36 shifted on run 15) | own check | met for the slice |
| BIST on all 32 SRAMs, final netlist | pass | the slice's final netlist passes the `bist` run; with the top and eight slices final: run 15 | own check | open (top not run on run 18) |
| four-state run, no unknown control output | pass | pass on the RTL | own check, run 18 | met |

## What is closed and what is open

Closed: every unit at full size; the rate of every traffic mix at 4, 8 and
16 contexts (review row 21 and the contexts row); the bench with its twelve
runs, coverage and the mutant bars; the slice's timing, clock slew and
skew, IR drop, DRC, LVS and gate-level runs on run 18a; the top's global
route with no overflow and the channel at 52% of its tracks; the hand-off
views (`make handoff`, tried on run 17).

Open, in the order of the work ahead:

- The slice's outline: run 18's die is 32,393 um2 against the frozen
  31,630, since the floorplan script sized it from the synthesis. The
  script now holds the frozen outline; the slice and the top must be built
  again with it. The top's 117 end-of-line markers at x 146.4 um after
  detailed routing came from the wider slice moving a column's spine pins
  beside an M7 pair's stacked vias.
- The slice's slew at the test enables of split clock gates: 409.8 ps on 63
  pins, where one buffer drives 81 loads over 27 x 46 um. A fanout limit of
  32 in the ECO made it worse elsewhere (run 18b) and was dropped.
- The clock insertion: core_clk reaches 665.8 to 743.8 ps at SS in flat timing against 595 (run 17: 683.4 to 857.1). The slice's share is met (190 to 287
  ps); the top's trunk took 392 ps to the far column against a target of
  255, because the channel run came out on M4 at the normal width and a
  buffer every 100 um adds about 25 ps of its own. Attempt 1 of 3 is on
  record; the next puts the trunk on M6 and M7 only and spaces its buffers
  for the wide wire.
- The top's ECO: read from the DEF it holds no global route for the nets
  that it leaves alone, and its detailed route dropped 17,915 of their
  wires. Until it is mended the chain finishes the routed top, whose hold
  is unrepaired since the global route (-44.9 ps at FF on 197 endpoints at sign-off), and detailed
  routing left 126 markers, 117 of them where the wider slice moved a
  column's pins beside an M7 pair's vias.
- The top's scan shift and gate-level BIST with every netlist final were
  not run on run 18 (last passed on run 15).
- Mutant survivors: five are argued to be equivalent in function, not
  proved; the FRAMES counter's carry is caught only by the `counters` run
  outside sign-off.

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

On a fresh clone of commit ac1307a, which holds run 18's flow, with only
PATH set and an empty HOME, `.ci/run` passed in 17.6 minutes (1,055 s).
Earlier: commit 7a52404 (run 17) in 13.3 minutes, 2236bd4 in 17.1, 0b242ed
(run 15) in 17.8.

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
17's databases it took 141 s; it has not been run on run 18.
doc/integration.rst describes the views, and runs/handoff/ keeps run 17's
IR pictures. The views come from a design that is not signed off.

## Documents

- doc/specification.rst: the design, its pipeline, rates, resets, floorplan and budgets
- doc/interface.rst: ports, stream rules, registers and the outcome where requests meet
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: notes for the chip that places the block
- runs/README.rst: the table of runs and their records
