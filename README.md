# Rainy-HRW

Rainy-HRW is the tool-side egress rewrite block of a network packet broker,
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner. A top level takes
frames from the packet buffer on a 256-bit AXI4-Stream and broadcasts them
down a pipelined spine to eight hardened header-rewrite slices. Each slice
emits up to four copies of every frame it takes, each with a patched rewrite
head in front and an 8-byte timestamp trailer behind, to one 200GbE MAC. The
block is configured over AXI4-Lite and carries a memory BIST for its 32
SRAMs.

<img src="runs/top_run32.png" width="260" alt="hrw_top of run 32, finished, with its clock trunk">

*The finished top of run 32 on the current RTL: eight slices (grey) in two
rows, the west strip with the ingress, registers and stage 0, the spine
stages in the central channel, registers in blue, logic in green, clock
gates, clock and delay buffers in orange, and the clock trunk in red, each
buffer joined to its loads: up the strip, east to the centre, as an H-tree
to the eight slice pins, and the return branch back west along the central
channel to the strip.*

The slice is signed off on the current RTL; the top is not. Runs 32 and
33 each built the slice from synthesis with the committed flow on a new
machine, and both came out equal to run 27 and passed sign-off again
(SIGNOFF PASS: setup +13.45 ps, hold +4.62 ps, 47.353 mW, drop 0.28%).

Run 32's top (commits 9953ec6 to 002f60d, laid out on the slice's
clock-tree views up to its detailed route, and on the routed slice's views
from its ECO round on) is the last top taken to GDS and through sign-off
(`make signoff-top`). It passes setup at SS, TT and FF in both modes, hold
at SS and TT, LVS, DRC in the deck's sampled windows, power, the clock
checks, equivalence and the gate-level bench, and fails on: hold -7.6 ps at FF in both modes (`m5_axis_tready` to
`u_slice_5/m_axis_tready`, 4 endpoints); slew on one net of 65 loads (13
pins up to 336.9 ps against 320 at SS, 29 at FF); static drop 2.0044% on
VDD against 2.0% at an input port's buffer on the west edge; and 13 router
markers, all at `u_slice_6`'s west wall (SIGNOFF FAIL; the record, which
still holds run 25c's figures, is open too). Flat timing of both levels (the project's own check) reads the clock
insertion, skew and flat hold at FF over their limits (see the open list).

The top's flow has since been mended at the cause of four of those misses
(run 33, commits 504ad3f to 4f11574): the power grid keeps the first VDD
strap's stacked vias at the west edge, where the drop peaked; the
placement keeps its cells off the slices' pin walls, in front of which
the ECO round left its markers; the ECO round lengthens hold chains that
are still short in further passes and repairs slew with 25% margin; and
the threshold-voltage stage undoes swaps that cost a pin its one-corner
hold. They were judged at placement and global route only. Run 33's top, laid
out with the grid mend alone on the slice's clock-tree views, routed
without overflow and ended its detailed route with 8 markers, 7 of them at
`u_slice_0`'s west wall and none at the die's west edge (run 32: 8).
No top built with all of them has been finished or signed off, so run
32's top is the last finished one and its figures stand below.

Earlier RTL batches mended four defects that bench cases show (commits
e3b2fa6 to 6aea85b); every rate figure is 1,000 beats per 1,000 cycles,
the stored-frame cases included, and sign-off counts each SRAM at the
specification's 5 or 4 mW. runs/README.rst, runs 28 to 33, gives the
figures of the recent tops.

## Targets and results

Slice figures come from run 27 (runs/README.rst): the slice of run 26
rebuilt from its clock tree stage with the flow of commit 2da0182 (`make
slice-abstract slice-gds`) and signed off (`make signoff-slice`). Run 32
rebuilt the slice from synthesis with the committed flow; it came out equal
to run 27 and passed sign-off with the same figures. Top rows that name
run 32 come from its sign-off (`make signoff-top`) of the top built with
the flows of commits 9953ec6 to 002f60d on run 32's slice, or from the
project's flat timing of both levels on it. Other top rows come from run 28, the top laid out from its floorplan
on run 27's slice views with the flows of commits 7b32f0f to 07567ac
(runs/README.rst, run 28) and signed off; they were not measured on run
32. Every figure that rests on the SRAM macros (typical view only, 10%
derate) is an estimate.

| target | specification | measured | source | state |
|---|---|---|---|---|
| clocks and modes | core_clk 943 ps, lite_clk 1,886 ps, scan 10 ns; func and shift | constraints per mode, every endpoint constrained | sign-off, run 19 | met |
| egress rate, every mix | 1,000 beats per 1,000 cycles: power virus, broadcast, 60-byte frames, 2, 3 and 4 copies | 1,000 for each mix and for every stored-frame case (2 to 4 copies of 60 to 8,192 bytes) at CONTEXTS 4, 8 and 16 | `make ci-rates`, and sign-off's bench at 4 | met |
| first beat within 9 cycles of scheduling | at most 9 | the bench's assertion holds in every run; the worst count is not reported | bench | met |
| residue loop in one cycle | one cycle | the loop is one register stage in the RTL and meets setup in the slice | sign-off, run 18a | met |
| bench, coverage, mutants | pass, 90%, bars | pass; top lines 99.7% and branches 99.0%; mutants 28 of 30 (93.3%) and 19 of 20 in control logic (95%); slice mutants 86.7% and 95% in control logic | top sign-off, run 28; slice sign-off, run 27 | met |
| slice setup at SS | WNS >= 0 | +13.5 ps (run 26: -36.1 ps on the stream queue's gate enables, now buffered as trees) | sign-off, run 27 | met |
| slice hold at FF | WNS >= 0 | +4.6 ps | sign-off, run 27 | met |
| slice clock slew and skew | 60 ps, 100 ps | pass: skew 69.1 ps, clock slew 34.8 ps | sign-off, run 27 | met |
| slice slew | 320 ps | pass | sign-off, run 27 | met |
| slice DRC, LVS, routing | clean | pass: 0 routing markers, nothing in the DRC's sampled windows, LVS clean | sign-off, run 27 | met |
| slice gate-level bench, equivalence, crossings | pass | pass: gate-level bench 24 of 24 on the final netlists, equivalence, crossings | sign-off, run 27 | met |
| slice static IR drop | 0.4% | 0.28% (1.95 mV) at 47.4 mW, 18.4 mW of it in the SRAMs at 5 and 4 mW | sign-off, run 27 | met |
| slice outline | 31,630 um2 (113.076 x 279.720 um), 1:2.5 | 31,630 um2 (113.076 x 279.720 um), 56.4% of the core | sign-off, run 27 | met |
| slice cells | about 24,000 planned, corrected in the specification | 52,108 after synthesis, 62,010 routed | sign-off, run 27 | see the Size section |
| top's own cells | about 13,000 planned, corrected | 20,389 after synthesis, 31,870 routed | sign-off, run 28 | see the Size section |
| SLVT share | at most 28% per level | slice 13.1%, top 11.1% | own check (targets-slice run 27, targets-top run 32) | met |
| 32 SRAMs | 4 per slice | 32 placed and on the grid | sign-off macros, run 28 | met |
| floorplan and channels | two rows of four, channels at most 12 um | two rows of four, channels 11.964 um and 11.976 um between the rows | own check (targets-top), run 32 | met |
| layers | slices M1 to M6, top to M7, M8 and M9 supply | the top's flow obstructs the slices' M6 and its global route lays no M6 guide over a slice; run 32's routing left 14 M6 shapes over `u_slice_6`, of the nets at its router markers (`spine_desc[68]`, `[105]` and others) | targets-top, run 32 | open |
| top global route | no overflow, channel under 80% | no overflow, the central channel at 47.8% | run 28 | met |
| top detailed route | clean | 13 markers, all within 0.5 um of `u_slice_6`'s west wall (M4, M5 and M6 shorts of five spine_desc nets against the slice and its obstruction, one M6 spacing) | sign-off routing, run 32 | open; commit 4f11574 keeps the placement's cells off the walls (judged at global route), not yet measured |
| top DRC | clean | nothing in the deck's 604 sampled windows of 3,016 (whether they cover the 13 router markers was not read) | sign-off, run 32 | met in the sampled windows |
| I/O delays at the ports | as the requirements give | constrained as given | constraints | met |
| top setup at SS | WNS >= 0 | +6.3 ps at SS in func (TT and FF and shift above it) | sign-off, run 32 | met |
| top hold at FF | WNS >= 0 | -7.6 ps at FF in func and shift (`m5_axis_tready` to `u_slice_5/m_axis_tready`, 4 endpoints, -23.3 ps in all); +15.1 ps at SS and +12.8 ps at TT | sign-off, run 32 | open; commits 0020843 and af3da08 mend the ECO round and the VT stage, not yet measured |
| top slew and capacitance | 320 ps | 13 pins over at SS (worst 336.9 ps) and 29 at FF, all loads of `net6812` (one BUFx10, 65 loads); capacitance within its limits | sign-off, run 32 | open; commit 0020843 gives the ECO round's slew repair 25% margin, not yet measured |
| core_clk insertion, partitions included | at most 595 ps | 699.3 to 811.8 ps at SS (mean 742.6), flat timing with both levels; run 28 671.8 to 797.5 ps | own check, run 32 | open |
| lite_clk insertion | at most 714 ps | 786.0 to 790.4 ps at SS, flat timing; run 28 794.4 to 798.5 ps | own check, run 32 | open |
| skew per domain | within 100 ps | core_clk 112.5 ps at SS and 120.8 ps at FF; lite_clk 4.4 ps; sign-off's clock check, on the top with the slices through their views, passes | own check, run 32 | open |
| top static IR drop at 1.25 x the virus power | 2.0% | 2.0044% on VDD (14 mV) at `input139` (1.161, 276.48 um), an input port's buffer on the west edge; VSS within its limit; as commit 93c0d0a built it, 2.18% at the stage 1 registers' clock tree root | sign-off, run 32 | open; commit 504ad3f keeps the first VDD strap's stacks at the west edge: 1.6639% on VDD and 1.35% on VSS on run 33's routed top before its ECO round (trial 33i, sign-off's power and IR checks alone), not yet on a finished top |
| IR drop summed over both levels | 2.4% at every instance | worst 2.004% VDD and 1.350% VSS, both on top cells (no slice drop under them) | own check (targets-top), run 32 | met |
| top LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off, run 32 | met |
| scan shift | 4 chains a slice, 36 at the top's ports, 100 MHz | all 36 chains shift on run 32's final netlists: the top's of 1,793 and 1,794 flops, the slices' of 4,019 and 4,020 | own check (`make -f tests/sim.mk sim-scan-top`), run 32 | met |
| BIST on all 32 SRAMs, final netlist | pass | passes with the top and its eight slices final (run 32, 34,069 cycles) | own check (`make -f tests/sim.mk sim-bist-top`), run 32 | met |
| four-state run, no unknown control output | pass | pass on the RTL | own check, run 21 | met |

## What is closed and what is open

Closed on the current RTL: every unit at full size; the rate of every
traffic mix and stored-frame case at 4, 8 and 16 contexts; the bench with
its twelve runs (the word-credit case among them), coverage and the mutant
bars; the four defects' cases; the slice (run 27, rebuilt equal in runs
30 to 32, and signed off again on run 32): every sign-off check passes on
its layout (SIGNOFF PASS), with setup +13.5 ps and hold +4.6 ps; at the
top, on run 32's sign-off: setup at every corner in both modes, hold at SS
and TT, LVS, DRC in the sampled windows, power with the SRAMs at the specification's power, the clock
checks, equivalence and the gate-level bench; and the project's scan shift
and gate-level BIST on run 32's final netlists.

Open, in the order of the work ahead:

- The top's hold, slew and static IR drop (pending rows hrw_top:slack,
  hrw_top:electrical and hrw_top:ir). Run 32's sign-off reads hold -7.6
  ps at FF on the egress-ready inputs of `u_slice_5` and `u_slice_1` (4
  endpoints): the ECO round, repairing hold on one-corner timing, left
  them at -0.8 and -0.4 ps, and the threshold-voltage stage's setup swaps
  took them further; that stage only warns of a hold loss and has no cell
  to insert. Slew is over its limit on the 65 loads of one buffer
  (`place6812`, BUFx10, up to 336.9 ps against 320): the ECO round repairs
  slew before it routes every signal net of the slices again, and nothing
  repairs it on the new wires; the finish stage's own report lists the
  pin and the flow goes on. The drop is 2.0044% on VDD against 2.0%, at an
  input port's buffer on the west edge, where the nearest VDD stacked vias
  stood 7.8 um in, beyond the 3,294 cells within 4 um of the edge. The ECO round now
  lengthens short hold chains in two more passes and repairs slew with 25%
  margin, the VT stage undoes swaps that cost a pin its one-corner hold,
  and the grid keeps the first VDD strap's stacks at the edge (run 33); on
  run 33's routed top, finished without its ECO round, sign-off's IR check
  alone then read 1.6639% on VDD (trial 33i). No top built with these has
  been finished.
- The top's routing at the slices' edges (pending rows hrw_top:routing
  and layer_split). Run 32's sign-off finds 13 router
  markers, all at `u_slice_6`'s west wall, where five spine nets come down
  through M6 and M5 onto their M4 wall pins inside the slice's outline;
  its LVS is clean and its DRC finds nothing in the deck's sampled
  windows. Every slice's west wall has a VDD M7 strap 1.64 to
  1.76 um in front of it with supply stacks down to the rails; whether
  those stacks block the wall pins' M4 tracks is not tested. The
  placement left 4 to 75 cells, mostly repair buffers, within 2 um in
  front of the walls of columns 1 to 3 (75 at `u_slice_6`); it now keeps
  them off (commit 4f11574, judged at global route: no overflow), while
  cutting the rows there overflowed the global route (trial 33e). Earlier: run 28's sign-off found 54
  router markers, 3 LVS shorts and 12 DRC markers, all where the central
  channel crosses the first vertical channel and at the slices' edges
  beside it. Three causes are mended in the flow: the power-grid stage
  obstructs the slices' east strips and the M6 clearances at their straps'
  ends before any route (commit 36f05a4); the strip's rows end 2.0 um short
  of the first column's pin walls, where each slice has 329 M4 pins on every
  second track (commit 75cd826); and the ECO rounds legalize their new
  cells with a 2.0 um keep-out in front of every wall (commit b58abaf). Run
  30's detailed route, on slice views from the slice's clock-tree stage,
  then left 3 markers, all at `u_slice_0`'s north wall. Its first ECO round,
  whose route was bounded at 20 rounds, left 33, all at the walls of all
  four columns, with no new cell within 2.0 um of a wall: its route stopped
  before the last ten rounds that had taken the detailed route from 24
  markers to 3. Every route at the top is now bounded at 30 rounds (commit
  a031685); run 30's second round ran with it and ended with 10 markers,
  7 of them at the third column's walls and 3 M3 shorts to a VDD stack
  beside them. Run 32, routed with all of these, still ends with markers
  at one wall. Run 30 also shows that laying the top
  out on the slice's clock-tree views costs the final ECO its hold: the
  routed slice clocks its spine input registers up to about 45 ps later,
  and the final stage's first pass, written for a few dozen cells, had 813
  hold cells to place and route against held nets, and its one-hour limit
  ended it before its route. Run 32's ECO round took the routed slice's
  views.
- The sign-off record (pending row hrw_top:record) still holds run 25c's
  figures; it is renewed from the first top that passes routing, LVS and
  DRC.
- Flat timing of both levels (run 32; pending row flat_timing) fails on
  hold at FF: -23.7 ps in func (TNS -218.1 ps) and -23.9 ps in shift, the
  worst on `m3_axis_tready` to a clock gate of `u_slice_3`'s egress, an
  input whose budget counts there from the mean arrival over both levels'
  registers and not over the top's as in sign-off. Hold at SS (+9.8 ps)
  and setup (+10.8 ps at SS) pass, and the `core_clk` skew is 112.5 ps at
  SS and 120.8 ps at FF against 100. Run 28 read hold -3.2 ps at SS and
  -18.0 ps at FF, and skew 125.7 and 93.5 ps.
- The clock insertion (pending row clock_insertion): on run 32 `core_clk`
  reaches the registers of both levels at 699.3 to 811.8 ps at SS (mean
  742.6; run 28 671.8 to 797.5) against the 595 ps of the specification's
  Clock budgets, and `lite_clk` at 786.0 to 790.4 ps against 714. Kept off the slices' M6, the trunk runs
  along the central channel at the normal M6 width and brings the slices'
  clock pins to 444.7 to 453.5 ps at SS, and the return branch delays the
  top's registers to the slices' (the ECO balanced them at 743.9 ps).
  Run 32's ECO round set the top's taps against
  789.4 ps, the slices' latest clock pin (498.9 ps at SS, late) plus the
  routed slice's own tree of 290.5 ps (its early view gave 244.4 ps);
  along the routed trunk each 125 um stage on the channel's M6 takes 80 to
  89 ps at SS, against 41 to 49 ps on the wide M7 of the strip, and three
  BUFx16f delay buffers stand ahead of each slice pin. Run 32's clock
  stage estimated the slices' pins at 361.0 to 362.4 ps (clock wires at
  8 ohm/um), and after the detailed route they read 484.0 to 498.9 ps, so
  the stage balances against a trunk about 130 ps faster than it routes. The clock
  stage's balance target (604.6 ps on its estimate, run 33) is set by
  `lite_clk`'s registers behind the divider's gate at the strip's southern
  end, the last stop of the return branch, so every slice pin gets three
  BUFx16f delay buffers (52 ps) to match. The specification's
  budget is about 280 ps for the trunk and 280 inside a slice.
- The routed ECO rounds lose their setup margin once routed (run 31's top
  round +4.0 ps on its own timing, -64.6 ps routed; run 28's second round
  +30.6 ps and -8.6 ps; run 32's round -2.8 ps on its own two-corner
  timing and -69.2 ps routed, then +6.3 ps at sign-off after the VT stage;
  the slice's 50 to 70 ps), which the VT stages narrow without routing and
  leave unmended at the cause. Since the round routes every signal net of
  the slices again, its route takes as long as the detailed route (run 32:
  8,934 s for the round).
- The flow that built run 28 is not one fresh `make top-gds`: the one-corner
  sessions were mended (commit 5ccac48) after the final ECO's first two
  passes had run, so a fresh build runs those passes on the mended sessions
  and will differ from run 28 there.
- The word-credit case in the bench run `reuse` has 8 cycles of margin on
  the specification's figure of about 11 cycles to scheduling, so a later
  change that adds more than about 9 cycles of first-beat latency fails
  it. A credit returned late shows only where it costs the ring its slack
  (a gap of about 18 cycles fails it; a credit every second cycle does
  not).
- Mutant survivors: the FRAMES counter's carry into its third byte is
  caught only by the `counters` run outside sign-off, since the bench's
  runs must stay short enough for the gate-level runs. Two more change
  nothing that reaches a port, so no test can catch them. With the BIST
  write enable of slice 0's body macros stuck at 1, each read step of
  March C- also writes the pattern that the next cycle's write step writes
  to the same word; the macros read before they write, so every compare
  sees the same data, and outside BIST the body ring is read only at words
  written since the last reset. With the body writer's last tracker entry
  loaded on every descriptor, only an entry beyond the tracker's count
  changes, and nothing reads it before it is loaded again (argued from the
  RTL and a bounded proof outside the repository, not committed).
- The ECO scripts repeat their legalization, change-finding, one-corner
  reading and marker-reading blocks (flow/slice/eco.tcl,
  flow/slice/eco_skew.tcl, flow/top/eco.tcl, flow/top/eco_fix.tcl,
  flow/top/eco_fix2.tcl, flow/top/eco_fix3.tcl), and the VT swap logic
  stands twice (flow/slice/eco_vt.tcl, left as run 27's signed-off slice
  ran it, and flow/common/vt_swaps.tcl for the top); the slice's two rounds
  and the top's two route every touched net anew and let the router take
  the rest from their guides; only the slice's useful-skew stage and the
  top's final passes hold the other nets.
- The DRC of both levels is judged on the deck's sampled windows, not the
  whole die.
- Release 1.0 (commit b7e3cf4, run 21) is not signed off; runs 22 to 33
  have not had a fresh-clone run of `make signoff`, and `make handoff` has
  not been run since run 22. See Release below.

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

A second batch (commits e3b2fa6, 51493c5, f2e0bdf and 6aea85b) mends four
defects, each shown by a bench case that fails on the earlier RTL (tests/cases/README.rst):
the AXI4-Lite slave takes no access while another is held or unanswered,
the ingress's descriptor FIFO has 12 entries, the body writer writes each
stored beat from its stream queue entry through a second read port, and
word credits go per beat and come back once the last copy has read the
word. The changed plan was reviewed again (review rows 37 to 39). The slice
came to 52,108 cells after synthesis and 62,010 routed (run 27), 56.4% of
the frozen core by the flow's count.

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
the broadcast, the small-frame run (with its 2- to 4-copy cases) and the
stored-frame run on each build; it prints the beats per 1,000 cycles of the
slowest slice for each count and figure, and fails unless every figure is at least 1,000 (a missing figure, a
failed or timed-out run or an unparsed line fails it too). `make
ci-counters` runs the bench run `counters`, which admits 66,560 frames so
that `FRAMES` carries into its third byte; at about 135,000 cycles it is
too long for sign-off's list of bench runs.
`make slice-place-checks-fault` runs the placed slice's checks on shift
constraints under which one clock gate passes no edge
(tests/faults/hrw_slice_shift_gate_shut.sdc), and passes only if they
fail.

On a fresh clone of commit 4f11574, with only PATH and the kit's variables set and an empty HOME,
`.ci/run` passed in 48.3 minutes (2,895 s), beside the slice's ECO rounds and the top's detailed route (the later commits change the documents); 002f60d in 38.3 minutes (2,299 s), beside the top's ECO round and the slice's sign-off; 69ef3a3 in 41.2 minutes (2,471 s), on a loaded machine; a95505f in 16.3 minutes (978 s), beside the top's ECO stages (the
later commits change the documents); 75cd826 in 22.1 minutes (1,326 s),
beside the slice's rebuild and a top global route; 428e92e in 20.0 minutes (1,199 s); ead7c40 in 19.1 minutes (1,147
s), beside the top's flat timing and its own checks; 5ef56a7 in 20.6 minutes (1,238 s); 2c915d7 in 19.5 minutes
(1,172 s), beside a top global-route trial; 35a7e2a in 25.4 minutes (1,522 s), beside the slice's sign-off and a
layout trial; f89cfcb in 22.6 minutes (1,353 s), beside the slice's
gate-level sign-off runs; ed09be5, before the bench's revert, in 22.9
minutes.
Earlier: e8b57d3 (run 25's slice flow) in 28.5 minutes beside the top's ECO
rounds,
9fdd788 (run 24) in 19.0 minutes, 1b90b3f in 21.1 minutes, 5685829 (run 22's flow)
in 21.6 minutes, 73f24f5 (run 21) in 23.9 minutes, 7f54f51 (run 20) in 22.9 minutes, da38f3e (run 19) in 16.4 minutes, ac1307a (run 18)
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
`slice-global-route`, `slice-detail-route`, `slice-eco` (the first ECO
round; a second round runs on its extracted database), `slice-eco-skew`
(the useful-skew stage on the second round's database), `slice-eco-vt`
(threshold-voltage swaps on the useful-skew stage's database, every wire
kept), `slice-final`, `slice-gds` and `slice-abstract`; `make top-synth`
through `top-place`, `top-groute` (a trial route of the placed top),
`top-clock-tree`, `top-global-route`, `top-detail-route`, `top-eco` (the
ECO round on the routed slice's views, after one-corner timing sessions of
each mode at SS, TT and FF on the routed top), `top-eco2` (a second round
on the first round's extracted database, not part of `top-gds`),
`top-eco-vt` (threshold-voltage swaps chosen on the round's extracted
database and one-corner sessions of it), `top-final` and `top-gds`
(`top-final` takes the ECO round's database with the swaps;
`TOP_FINISH_FROM=6_3b_eco` takes the second round's and
`TOP_FINISH_FROM=6_2_detail_route` the routed one, both without swaps). The
final ECO passes of earlier tops (flow/top/eco_fix.tcl, eco_fix2.tcl,
eco_fix3.tcl) are not in the build; the Makefile of commit 78d064c runs
them. `make model`
(regenerates tests/cases from the reference model). The top's stages up to
`top-eco2` can run on an earlier slice's views (`TOP_SLICE_LAYOUT_BUILD`)
while the slice's own run ends; the final stages then take the slice views
of `TOP_SLICE_BUILD` and stop unless that LEF's pins equal the layout's and
its obstructions lie within them (`scripts/lef_within.py`). Build outputs
go to build/.

## Hand-off

`make handoff`, after `make signoff`, builds the views for chip integration
into build/handoff: the top's GDS with its slices and the slice's own, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF per
corner, SDC per mode and corner, the power-virus activity, IR tables and
pictures per rail, the timing reports of both levels and of flat timing,
the bump map, and MANIFEST.csv with each file's size and sha256. It reads
the final databases and sign-off's outputs, rebuilds nothing, and stops
when any of them is missing or when sign-off ran on other databases. On run
17's databases it took 141 s, 146 s in release run 1, 149 s on run 21's
(144 files, 1,256 MB) and 119 s on run 22's top with run 21's slice (144
files, 1,255 MB).
doc/integration.rst describes the views, and runs/handoff/ keeps run 22's
top and run 21's slice IR pictures. `make handoff` was not run on runs 24
to 28.
The views come from a design that is not signed off.

## Release

Release 1.0 is commit b7e3cf4: run 21's flow, with its figures and records
(both levels from commit 3ebc262), **not signed off**. A fresh clone of it,
with build/ linked to a new empty folder, ran `make signoff` (6 h 05 min)
and `make handoff` (144 files) and gave every database of both levels bit
for bit as run 21's; the slice's sign-off, stopped there by the kernel's
out-of-memory killer beside other runs, and the top's power and IR checks,
which had run without the slice's report, were run again alone in the clone
and gave run 21's figures (runs/README.rst, release run 2). Its open items
are those of run 21: the slice's setup (-4.8 ps), the top's setup (-22.4
ps), one pin over the slew limit, 8 router markers and 2 LVS shorts at the
supply's via stacks, the level check, and the `core_clk` insertion (602.5
ps against 595 in flat timing). Run 22, after the release, closed the top's
setup, slew, routing and LVS on run 21's slice views, run 24 the
slice's setup, and run 25 the slice's sign-off (SIGNOFF PASS) and, with
runs 25b and 25c, the top's LVS, DRC and routing on the new slice views,
run 27 the slice's sign-off on the mended RTL (SIGNOFF PASS), and run 28
the top's timing, power and IR on it; none of runs 22 to 33 has had a
fresh-clone run of `make signoff`.

## Documents

- doc/specification.rst: the design, its pipeline, rates, resets, floorplan and budgets
- doc/interface.rst: ports, stream rules, registers and the outcome where requests meet
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: notes for the chip that places the block
- runs/README.rst: the table of runs and their records
