Rainy-HRW runs
==============

One row per run that decided something. Setup is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 28 ps of uncertainty, hold at the fast
corner with 8 ps. Figures that rest on the SRAM macros use their only
(typical) view with a 10% derate, so they are estimates. Before the clock
tree the clocks are ideal. Overflow is the global router's, or its estimate
where the stage is placement.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - 1
     - slice
     - placement
     - +0.5
     - 0
     - -9.0 (before the tree)
     - none (estimate)
     - not run
     - 57,157
     - 9,875
   * - 2
     - slice
     - placement
     - +16.3
     - 0
     - -9.2 (before the tree)
     - none (estimate)
     - not run
     - 50,711
     - 9,324
   * - 3
     - top, provisional slice abstract
     - global route
     - -169.9
     - -7,051
     - -5.4 (before the tree)
     - none, channel 66% of derated tracks
     - not run
     - 22,883
     - 3,360

   * - 4
     - slice, spine pins on the west edge
     - global route
     - -5.5
     - -29
     - +1.1
     - none
     - not run
     - 56,676
     - 10,212
   * - 5
     - top, slice abstract of run 4's first global route
     - placement, trial global route
     - +11.6 (placement), -5.1 (trial route)
     - 0, -5.1
     - -5.6 (before the tree)
     - 3,846 at the channel crossings
     - not run
     - 22,901
     - 3,428
   * - 6
     - top, quick slice abstracts (four floorplan variants)
     - placement, trial global route
     - not judged
     - not judged
     - not judged
     - see the record: 113% at the crossing down to 99%
     - not run
     - about 22,900
     - not judged
   * - 7
     - slice, signals on M2 to M5
     - GDS
     - +0.6 (flow's extraction)
     - 0
     - +6.0
     - none
     - 0 router markers
     - 57,024
     - 10,250
   * - 8
     - top on run 7's abstract, stages in the central channel
     - clock tree, global route (first pass)
     - +11.1 (placement), -400.3 (clock tree)
     - -12,265 (clock tree)
     - -950.1 (clock tree)
     - 32 (M5 7, M6 20, M7 5)
     - not run
     - 21,455 at placement
     - not judged
   * - 9
     - slice sign-off of run 7
     - sign-off
     - +0.6
     - 0
     - -2.5 (egress outputs)
     - none
     - clean on the judged rules
     - 57,024
     - 10,250
   * - 10
     - top, own slice trunk (clock tree only)
     - clock tree
     - -2.5
     - -3.1
     - -277.7
     - not routed
     - not run
     - not judged
     - not judged
   * - 11
     - slice, ECO with delay cells on egress outputs and split clock leaves (not kept)
     - GDS
     - -39.6 (flow's extraction)
     - -1,476
     - -22.4
     - none
     - 0 router markers
     - 57,045
     - 10,254
   * - 12
     - top, clock taps balanced to the slices, first full pass
     - detailed route (8 rounds); ECO stopped at its time limit
     - +4.4 (clock stage), -270.6 (extracted route)
     - -108,861 (global route)
     - +9.0 (clock stage), -247.5 (extracted route)
     - 556 (M2 101, M4 147, M6 308)
     - 726 router markers
     - about 37,000
     - not judged

   * - 13
     - top, central channel kept to the spine, chains along one path
     - a: detailed route (20 rounds), finish, GDS and sign-off without the ECO; b: as a, with the M7 straps moved off the slices' spine pins
     - a: -55.1 (global route), -56.0 (sign-off, SS)
     - a: -782 (global route)
     - a: -27.1 (global route), -48.8 (sign-off, func at FF), -76.8 (shift)
     - a: 13; b: 40, none in the channel
     - a: 414 router markers; b: 30
     - about 37,000
     - not judged
   * - 14
     - top, synthesis equal to the RTL, bumps as sources, M7 every 5 um, strip clock clusters of 20 um
     - detailed route (20 rounds), ECO stopped unconverged, finish from the routed database, GDS and sign-off without DRC
     - -50.3 (global route), -79.4 (routed, flow's view), -79.4 (sign-off, SS)
     - -1,375 (global route), -2,380 (routed)
     - -35.0 (global route), -64.7 (routed, flow's view), -67.6 (sign-off, func and shift at FF)
     - 81, all at the channel's west mouth (a: 217 before the mouth was cut)
     - 31 router markers
     - 20,375 (the top's own, placed)
     - not judged

The records below give the cause and the fix of each.

.. image:: slice_place.png
   :width: 180

The slice after placement in run 4 (``build/hrw_slice/4_place.def``, drawn by
``scripts/layout_picture.py``): the body buffer macros against the west and
east edges below the spine band, the template macros below them, and the
merge and egress logic in the southern part.

Run 1: first slice placement
----------------------------

The first full RTL of the slice synthesized to 54,751 cells, 15,861 of them
flops, against the 24,000 cells that the requirements estimate. The queues
that the plan needs set the flop count (see the specification's Size
section). Placement met setup at the slow corner by 0.5 ps with ideal clocks
after timing repair; at global placement WNS was -232 ps. The worst paths ran
through the IPv4 checksum tree of ``hrw_field_patch`` and the merge's lane
select.

Run 2: slice placement with the reworked checksum and scheduler sums
--------------------------------------------------------------------

The checksum carry and the scheduler's counter sums were restructured in the
RTL, and repair was given a 15 ps setup margin ahead of the clock tree. The
slice came to 48,152 cells after synthesis and met setup by 16.3 ps at
placement, with no congestion overflow (24.5% use, M3 43%). The SLVT share is
4.8%. The worst paths are the merge's select from ``order_stream`` to
``rotate_data`` (a 256-bit fanout and about ten mux levels) and the checksum
compressor, both at about +16 ps. The derived outline is 112.97 x 279.18 um
at 50% utilization, well over the planned 88 x 220 um.

Run 3: first top global route
-----------------------------

On a provisional slice abstract (88 x 220 um, spine pins on the slice's north
edge) the top routed globally with no overflow and 373 nets on 749 horizontal
tracks at the busiest column of the central channel, 66% after derating. Setup
failed by 170 ps on every spine bit from ``u_spine_stage_k`` to its slices'
``spine_data`` pins: a flop and an inverter drove about 100 um, and the
resizer's repeaters landed in the row-less central channel and were legalized
up to 220 um away. A review of the channel showed the same cause from the
other side: beside each stage the channel would have to carry its two slices'
656 pins on top of the through spine. The fix is in the specification's
floorplan: the spine pins move to the west edge of each slice at its spine
end, next to the stage register in the vertical channel.

Run 4: slice clock tree and global route
----------------------------------------

The spine pins moved to the west edge (M4 and M6, in the northmost part),
the port minimum budgets went in (20 ps in, -60 ps out), and the flow gained
a clock tree, post-tree repair and a global route on M2 to M6. The first
tree's hold repair added about 12,600 buffers (66,106 cells); a second
attempt, with the SRAM clock pins on the register tree, ended with 56,479
cells and hold met after the tree (+0.6 ps at FF). The difference was the
scan order: chains stitched by location alone linked flops on clock leaves up
to 70 ps apart, which cost 5,868 hold buffers; stitching again after the tree
so that consecutive flops share a leaf cut that to 828. The global route has
no overflow (29% use, M3 49%, M2 43%). After repair and a fresh route, setup
misses by 5.5 ps at SS (TNS -29 ps) with estimated parasitics and hold holds
by 1.1 ps at FF, short of the 10 ps margin wanted for flat timing. The worst
paths are wide selects into a wide stage in one cycle: the stream and
read-ahead queue read selects into ``u_merge.rotate_data``, the merge's
``order_stream`` into the same register, and the checksum compressor in
``u_field_patch``. 137 slew violations remain on the scan-enable tree after
the route. The tree's insertion at SS is 317 to 388 ps (mean 352 ps, about 32
ps of it the port's driving cell), over the 280 ps that the clock budget
gives the slice, with 71 ps of spread; the builder adds about 58 delay
buffers to balance branches behind the 148 clock gates:

.. code-block:: text

   flops, ss late      15947 pins  min  317  mean  352  max  388  spread  71 ps
   sram clock pins     4 pins      min  367  mean  375  max  380

The abstract for the top (LEF and one Liberty a corner, each written in its
own session with the clock's driving cell left out) comes from this global
route. The top's run 5 used an earlier abstract from the same flow, with the
same outline and pins.

Run 5: top on the real slice abstract
-------------------------------------

The die is derived from the slice LEF: 510.4 x 579.4 um, channels of 11.96 and
11.98 um. The stage outputs are sized up inside their fences, so the spine
paths that failed in run 3 now meet setup at placement (+11.6 ps). The
central channel holds at most 347 nets on 747 tracks (46.5% raw, 76.7% by the
router's own count, under 80%). Global route, however, does not converge:
3,846 overflows, all in the vertical channels where they cross the central
channel (y 280 to 310 um). Each stage feeds its north and its south slice, so
about 330 nets cross the central channel vertically at every column, and the
spine inputs and the returns run along the vertical channel too: 575 nets
just north of the crossing in channel 1, against about 560 derated vertical
tracks in 12 um. The flow's own route had reached iteration 22 of 100 after
770 s and was stopped; the figures come from a trial route with 10
iterations. This is a fault of the floorplan plan, not of the flow settings.
The candidates are the stage registers at the crossing itself (which puts
cells in the central channel, against the plan), wider channels (against the
12 um limit), or a pin plan that splits the slices' spine pins between the
vertical channels on both sides of a column; none is chosen yet.

Run 6: top trial routes on quick slice abstracts
------------------------------------------------

The top was placed four times on abstracts written from the slice's placed
database (pins and outline right, timing arcs rough) and judged by a short
global route (three iterations) and the router's gcell use around the
crossing of channel 1 (x 118 to 166 um, y 240 to 350 um).

.. list-table::
   :header-rows: 1

   * - variant
     - M7 over the slices
     - peak use at the crossing, M3 / M5 / M7
     - after more iterations
   * - a: slice abstract with an M6 obstruction, stage in the vertical channel
     - full (closed)
     - over 100% on every vertical layer of the channel
     - 3,846 overflows (run 5)
   * - b: as a, with the M6 obstruction taken out of the abstract
     - open (33 to 50% used)
     - not judged
     - not run
   * - c: slice signals on M2 to M5, spine pins on M4, stage in the vertical channel
     - open
     - 113% / 107% / 116%
     - not converged after 22 iterations
   * - d: as c, with each stage in the central channel around its column point
     - open
     - 99% / 99% / 83%
     - about 3,800 gcells over by one or two tracks, all on M6 over the slices' spine bands and along the central channel; not converged after 23 iterations

Variant a showed the cause of run 5's overflow: the global router closes the
layer above a block's highest obstruction, so with M6 in the slice's
obstructions every slice closed M7 to the top, and all the wires that cross
the central channel had to climb inside the 12 um vertical channel. Variant
b, the same database with the M6 obstruction removed from the LEF, read M7
over the slices at the straps' own share. The slice therefore keeps its
signals on M2 to M5 (run 7), M6 holds its supply straps alone, and its
abstract writer drops the M6 obstruction after checking that no signal was
routed there.

With M7 open the crossing still overflowed while each stage sat in the
vertical channel beside its pins (variant c): the stage's registers were
spread over both sides of the central channel, so every column carried its
inputs, its outputs to the next stage and the wires to the far slice, about
1.5 times the 330 spine wires, through one crossing. Variant d puts each
stage in the central channel around its column point, where the through
spine stays horizontal and only the wires to the two slices' pins turn into
the vertical channel, once each way. That brought the crossing under 100% on
every layer. The remaining overflow is small and spread along the central
channel and the slices' spine bands on M6; the top's global route now
derates M4 to M6 by 15% and M7 by 10% instead of 25%, and is allowed to end
with congestion, which is recorded (run 8).

Run 7: slice to GDS with its signals on M2 to M5
------------------------------------------------

The spine pins sit on every other M4 track of the west edge (329 pins in
31.6 um) and the slice routes signals on M2 to M5. Synthesis is unchanged
(48,310 cells after scan).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - note
   * - placement
     - +14.5
     - 0
     - -18.1 (ideal clock)
     -
   * - clock tree, repaired
     - -3.6
     - -5
     - +0.2
     - 56,840 cells
   * - global route, repaired
     - -22.6
     - -115
     - -15.9
     - no overflow; hold misses on scan shift paths into clock-gated queue flops
   * - detailed route (extracted)
     - -15.6
     - -137
     - -10.3
     - 0 violations after 46 iterations, 1,346 s on 8 threads
   * - ECO, then fill (extracted)
     - +0.6
     - 0
     - +6.0
     - 57,024 cells, 52.9% utilization, 10.1% SLVT, no slew or capacitance miss

The ECO (``flow/slice/eco.tcl``) repairs setup and hold on parasitics
extracted in a session of their own, since extraction drops the router's
patches. It resized or added 42 cells (21 hold buffers), held every other
cell in place, and routed again the nets of the changed cells and of their
neighbours within 1 um (2,002 nets). Its first two attempts stopped in the
router with DRT-1231 (no access point on the SE pin of
``u_egress.m_axis_tdata[120]``), first with the neighbours free to move and
then with only the changed cells' nets rerouted; running ``pin_access`` after
legalization cleared it. These are the flow's own figures with the kit's RC
rules. The sign-off figures are in run 9.

The clock insertion at SS is 296 to 376 ps (mean 321 ps, spread 80 ps), still
over the slice's 280 ps share of the 595 ps budget.

Run 8: top first pass on the routed slice's abstract
----------------------------------------------------

The top was built on run 7's abstract (LEF without the M6 obstruction, one
Liberty view per corner) with its own four scan chains (1,671 to 1,672 flops
each, no chain ending on a synchroniser's first stage) and each spine stage
in the central channel, fenced 30 um either side of its column point. The
first fence width, 20 um, was too small once repair had added its buffers
(DPL-0017 on ``u_spine_stage_3/desc_out[9]``). Placement met setup with ideal
clocks (+11.1 ps).

The clock tree is wrong. The tree builder takes the slices' insertion from
their Liberty (``max_clock_tree_path``, 338 ps at SS) and put the slices and
the 28 clock gates, the divider's among them, on one macro tree. It then
delayed the register tree by 24 buffers to sit behind the slices, and the
divider's branch by about 30 more. Three long-wire buffers (about 176 ps at
FF) also stood between the clock input and the tree's root.

.. code-block:: text

   core_clk flops, ss late   6524 pins  min  733.9  mean  844.8  max  894.5  spread 160.6 ps
   lite_clk flops, ss late    163 pins  min 1492.7  mean 1494.6  max 1496.6
   slice clk pins, ss late      8 pins  min  433.6  mean  462.6  max  471.7

Against the 595 ps insertion budget (714 ps for ``lite_clk``) every domain is
far over, and the lite domain lands about 650 ps after the core registers
that it exchanges data with. Setup missed by 400 ps and hold by 950 ps after
the tree's repair, which added 5,075 hold buffers chasing that skew. The
first global route ended with 32 overflows (M5 7, M6 20, M7 5), against
3,846 in run 5. The stage was stopped in its post-route repair, which was
still working against the same clock skew; there is no routed top database.

The fix is a tree of the top's own making: the slices' clock pins taken off
the net before the build and fed from an early tap of a trunk along the
central channel, the clock gates kept on the register tree, the divider's
branch balanced to the core registers, and the clock input left to the
tree builder rather than to wire repair.

Run 9: slice sign-off
---------------------

``signoff run signoff/hrw_slice.toml --record`` on run 7 ends SIGNOFF OPEN:
24 checks pass and three misses stand in signoff/pending. DRC, LVS, antenna,
routing, gate-level simulation of all bench runs, equivalence, crossings,
placement, grid, power (31.9 mW over the virus window), parasitics, corners
and electrical pass. The DRC deck ran on 68 of the die's 336 windows, and
23,954 markers in 12 rules that the kit's stock blocks also break are not
judged. LVS traced metal and vias to the cells' pins, since the kit has no
LVS deck, with the SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - cause
   * - slack
     - output hold -2.5 ps at FF on 5 of 306 egress outputs
     - 0
     - sign-off's extraction reads these outputs a few ps faster than the flow's, whose ECO left +6.0 ps at a 5 ps margin
   * - clocks
     - clock slew 63.3 ps at TT on 16 flop clock pins in ``u_copy_sched``
     - 60 ps
     - one leaf of the tree drives too much; the flow does not limit clock slew at TT
   * - ir
     - 0.97% static drop, worst beside ``u_body_buffer.u_high``
     - 0.4%
     - the macros' M4 pins are fed by sparse M5 straps, and the cells beside them by M6 straps at 2.7 um only

One attempt at the output hold misses, the ECO with a 12 ps hold margin in
place of 5, was run and not kept: it found 220 hold endpoints and resized or
added 243 cells, the reroute of their neighbours touched 9,249 nets, and the
flow's extracted setup fell from +0.6 to -12.9 ps (TNS -25 ps) while its
hold stayed at +6.0 ps. It was stopped before sign-off. The committed ECO
keeps the 5 ps margin; a targeted fix (delay cells on the five egress
outputs alone) is the next attempt.

The project's own scan shift simulation passes on the final netlist (four
chains of 3,986 and 3,987 flops), and the slice's outline and SLVT targets
pass (1:2.47, 52.9% utilization, 10.1% SLVT).

Run 10: top clock tree with its own slice trunk
-----------------------------------------------

Run 8's placement was given a new clock stage: the slices' clock pins come
off the net before the build, the builder makes the register tree alone, and
a trunk of BUFx16f buffers at most 100 um apart runs from the clock input up
the west strip to the central channel and splits there as an H-tree to one
buffer per column, which drives the column's two slice pins. The builder
itself could not make that trunk: with the slices' clock pins as its only
sinks it stops in characterisation (CTS-0065). Delay buffers then go in front
of whichever tree is early until the top's registers meet the slices'
registers at their mean (the slice pin's arrival plus the 338 ps of its
Liberty's clock tree path), which took 16 buffers in front of the register
tree.

.. list-table::
   :header-rows: 1

   * - build of the register tree
     - core_clk registers at SS (ps)
     - lite_clk registers at SS (ps)
     - slice clock pins at SS (ps)
     - setup / hold after repair (ps)
   * - run 8, slices on the builder's macro tree
     - 734 to 895 (mean 845)
     - 1,495
     - 463
     - -400 / -950
   * - run 10, clock gates balanced by level (``-no_insertion_delay``)
     - 586 to 840 (mean 769)
     - 802
     - 431
     - -2.5 / -277.7
   * - the same with the gates' own insertion
     - 676 to 810 (mean 771)
     - 1,311
     - 428
     - -302 / -773

The committed stage is the second row. Its worst hold paths run from early
core registers to the lite domain, which lands about 250 ps after them, and
the hold repair added only 42 buffers before it stopped. The trunk is slow:
each 100 um segment costs about 62 ps at SS on the estimated M5 wire, so
the slices' clock pins arrive at 431 ps and their registers at about 770 ps,
against the 595 ps budget. The placement stage now keeps the clock input
out of wire repair; placement and the clock stage run again from the
committed flow gave the same figures to 0.1 ps, so the long-wire buffers of
run 8 did not come from placement (their source was not traced). Shorter runs per buffer on upper metal, a wider
wire on the trunk, and the divider's branch tied to the core register tree's
mean are the next steps; none was tried. No routed top database exists.

.. image:: top_clock_tree.png
   :width: 200

The top after run 10's clock stage (``build/hrw_top/5_clock_tree.odb``, as a
DEF drawn by ``scripts/layout_picture.py``): the eight slices (hatched),
the ingress, registers and divider in the west strip, and the four spine
stages and the clock trunk in the central channel.

The project's floorplan targets, run on this database, pass: slices in two
rows of four, channels of 11.964 and 11.976 um, every port group on its
edge, AXI4-Lite and ``clk`` at the southwest corner, supply straps on M8 and
M9, and an SLVT share of 3.4% (1,019 of 30,375 cells).

A trial global route of run 8's placement ended with 49 overflows, all on
M6, and the central channel at 62 to 73% of its tracks by net count but 90
to 95% by the router's own count (``reports/groute_channel.txt``), over the
80% target.

Run 11: slice ECO with targeted hold and clock slew fixes (not kept)
--------------------------------------------------------------------

Run 9's three slice misses were taken on in the ECO stage, after the flow's
own hold repair at a 5 ps margin. Each egress output whose hold at FF read
under 15 ps got a delay cell (HB1xp67) between the port and its driver, which
took 9 cells. Each clock leaf whose far flops saw over 52 ps of slew at SS
was split, with a second leaf buffer beside its far half: 12 leaves, 11 of
them on the gated context clocks of ``u_copy_sched``, where the worst flops
saw 66.1 ps. The ECO then changed 63 cells and routed 2,346 nets again, and
detailed routing ended with 0 markers.

The flow's extraction of the result read setup -39.6 ps (TNS -1,476 ps) and
hold -22.4 ps at FF, against +0.6 and +6.0 ps in run 9. The worst setup path
runs through ``clone15892``, a clone that the ECO's setup repair made of a
leaf driver of ``read_select``, which now takes 184 ps on its own (run 9
kept that clone beside its driver). The worst hold paths end on
``u_body_buffer.u_high``'s data inputs (-22.4 to -11.2 ps). The clone's
position and the rerouted nets around the new cells are the likely cause;
this was not traced further. The result was not signed off and the ECO
script went back to run 9's, so the committed slice is run 9's. A repeat
would place the targeted cells before the repair, leave gate cloning out of
the ECO, and reroute only the nets that changed.

Run 12: top clock tree by taps and balance, first full pass
-----------------------------------------------------------

The top's clock stage was rebuilt. The clock input now drives the trunk
alone: BUFx16f buffers at most 140 um apart up the west strip, routed there at
twice the normal width, and along the central channel as an H-tree to one
buffer per column, which drives the column's two slice pins and the taps of
its spine stage. Every register clock pin and clock gate of the top leaves
the clock net first and goes to one of ten taps: the clock gates and the
ungated registers of the west strip, and those of each spine stage. The
builder makes a tree below each tap and each clock gate. Delay buffers then
bring every register group to the slices' register mean (the slice pins'
arrival plus the 338 ps of the slice view's clock tree path), first ahead of
a tap for its whole group, then ahead of a gate or a leaf buffer, until each
group's mean is within 10 ps under that target. Clock wires are estimated at
12 ohm/um.

.. list-table::
   :header-rows: 1

   * - clock stage
     - core_clk registers at SS (ps)
     - lite_clk registers at SS (ps)
     - slice clock pins at SS (ps)
     - setup / hold after repair (ps)
   * - run 10
     - 586 to 840 (mean 769)
     - 802
     - 431
     - -2.5 / -277.7
   * - run 12, trees built
     - 295 to 564 (mean 382)
     - 341
     - 358
     - not repaired
   * - run 12, balanced and repaired
     - 678 to 736 (mean 702)
     - 700
     - 359
     - +4.4 / +9.0

The balance took 311 delay buffers, and hold repair then added 4,429 buffers,
most of them on the ingress FIFO, whose registers feed each other (D and SI)
with no logic between, so that any skew between two gated groups shows as a
hold miss. With the slices' own insertion (296 to 376 ps) on top of 359 ps,
the core_clk domain spans about 655 to 736 ps on the clock stage's
estimate: 81 ps of skew, and 736 ps of insertion against 595.

Two faults of the flow came out on the way. With both corners in one
session, OpenSTA gives lite_clk the slow corner's latency up to its clock
gate at the fast corner too: core-to-lite hold paths read -175 ps at FF, with
lite registers at 624 ps in the path report while their own fast arrival is
419 ps. The flow now leaves hold between core_clk and lite_clk to sign-off,
which times one corner at a time. And the stages after the tree read the
constraints without ``::clock_tree_built``, so the port delays counted from
the ideal clock at the port: the first global route read setup -800 ps on
the egress ports and hold -739 ps on the slices' scan inputs, and its repair
worked on those. Every stage after the tree now sets it.

Timing repair with the route kept incremental then ran for over ten minutes
on its first pass without a result, and was taken out of the global-route
stage: timing is repaired after detailed routing, on extracted parasitics.

The global route (10 rounds against overflow) ended with 556 overflows, M2
101, M4 147 and M6 308, most of them in the central channel between the
stages of columns 0 and 1. About 1,500 cells of the ingress logic sit there,
put in the channel's rows by the placer (1,325 cells between 45 and 105 um
connect to ``u_ingress``). A floorplan in which the stages' regions tile the
whole channel, so that only the spine's own cells and buffers may stand
there, was tried and stopped in legalization: the rows' end caps fall inside
the regions (DPL-0033). It was not taken further in this run.

The route's parasitics showed what that congestion does to the clock. With
global-route parasitics the slices' clock pins read about 620 ps (359 at the
clock stage), and the stage taps' registers 1,005 to 1,040 ps against the
strip's 714 to 734 ps, since the stages' delay chains and trees sit in the
crowded channel. Setup read -276 ps (a credit word from stage 0 to the
ingress) and hold -258 ps (stage 0's spine registers). The ECO now measures
every tap again and shortens or lengthens its delay chain; tried on the
global route's parasitics this brought the taps to 910 to 966 ps.

Detailed routing fell from 20,000 markers after its first round to 853 after
7 and 656 after 11, at about 3 minutes a round, so this pass stops it after
8 rounds: 726 markers remain, all left in the database for sign-off to
count, and antennas are counted (0) but not repaired. On the extracted
route, setup reads -270.6 ps and hold -247.5 ps at FF. The ECO found the
stage taps 16 to 66 ps late and the strip's 219 to 240 ps early against the
slices' register mean of 940.8 ps, took 14 delay buffers out of the stages'
chains and added 36 ahead of the strip's taps, then changed 1,693 cells in
its timing repair and marked 17,309 nets to be routed again. Its
incremental global route of those nets did not finish: the stage hit its
two-hour limit (exit 124), so the top has no final database, GDS or sign-off
run. An ECO of this size is a reroute of half the top; the next pass needs a
routed top close enough that the ECO stays small.

Two things are clear from this pass. The central channel must be relieved
before the top can route (the ingress logic out of it, and the clock trunk
and stage taps on wires that the crowd cannot stretch), and the top's
insertion of about 940 ps on the route is far over the 595 ps budget.

Run 13: the central channel kept to the spine
---------------------------------------------

Run 12's global route left the central channel at 87 to 98% of its tracks.
Counting the nets that cross the middle of each column from the guides
(flow/top/channel.tcl) showed two causes besides the spine itself:

- The top's scan chains. stitch_scan_chains cuts the flops into strips by x
  and runs each chain up and down its strip by y. In the central channel all
  the spine stages' flops share one y, so the chain through them jumped back
  and forth along the channel: about 210 of the 490 nets that crossed column
  2 were scan links. The top now restitches its four chains along one path
  (flow/top/scan_path.tcl): the flops south of the channel in bands of two
  rows, the channel out to the east along its southern half and back along
  its northern half, then the flops north of it. The chains keep their
  lengths (1,671 to 1,672 flops), and sim-scan-top passes all 36 chains on
  the global route's netlist.
- The ingress logic. The placer put about 1,700 cells of the ingress (its
  credit counters, next to the slices' reply wires) in the channel's rows
  between the first two stages. Soft blockages there made the global placer
  diverge (GPL-0305: it counted them into each fence's area and read a
  negative utilization), so during global placement the channel's rows are
  cut back to the stage fences and are restored for repair and
  legalization, where repeaters and clock buffers may use them. After
  placement about 270 cells other than the stages' stand in the channel,
  against about 2,800 in run 12.

The global route then ended with 13 overflows, all at the channel's west
mouth beside stage 0 (x 21 to 23 um), against 556, and 478,782 um of wire
against 689,961. By the router's count the channel's columns run at 74 to
76% (M4 up to 83%, M6 up to 83%); by nets crossing them, 45 to 48% of the
tracks. On the global route's parasitics stage 0's registers arrived about
90 ps after the strip's, so the global-route stage now balances the taps
again on routed wires (the ECO's procedure, moved to flow/top/clock_balance.tcl),
taking 8 delay buffers out of the stages' chains and adding one: setup went
from -107.0 to -55.1 ps and hold from -69.7 to -27.1 ps on the global route.

Detailed routing (20 rounds) ended with 414 markers (run 12: 726 after 8).
400 of them were spine wires shorted to VDD at x 144.9 um, the west edge of
the second column of slices: an M7 strap of the top ended 56 nm short of
that edge, and its stacked vias down to the channel rails (M2 to M7) took
the access to the slices' spine pins. Run 13b moves the top's M7 pairs from
2.728 to 1.1 um in each 10 um, so that no stacked via lands beside a west
edge; its global route ends with 40 overflows, all again at the channel's
west mouth (x 20 to 23 um), and its detailed route with 30 markers (13a:
414), all in the west strip (x 0 to 25 um): metal spacing and shorts on M3,
and off-grid shapes on M4 and M5. Its 20 rounds took 50 minutes.

On 13b's extracted wires (finish stage, runs/run13_reports.txt) setup reads
-83.4 ps and hold -83.7 ps, with core-to-lite hold left to sign-off. The
worst setup path runs from ``u_ingress.data_read[0]`` through a select tree
(a BUFx6f with 47 loads, then a NOR2x1 of 262 ps on a long wire) to a spine
data register, and its capture register's clock arrives 114 ps before the
launch's: the strip's own taps spread that far on routed wires. The worst
hold paths end on the spine stages' registers, whose taps arrive about
115 ps after the strip's at FF; the global-route stage balanced them on
late arrivals at SS only.

Four faults of the flow came out. After the global-route stage's clock
rebalance, the routed database's instance name table no longer answered
every lookup: filler placement spun in its name check for over 30 minutes
(it takes 7 s on the placed database, and on the clock stage's database
with one buffer removed or added by the same procedures), and the ECO's pin
access stopped on an instance that it could not find (DRT-0297). The cause
was not found. The finish stage now reads the routed database through a DEF
(flow/top/to_def.tcl), which rebuilds the table: it then took 91 s. The
ECO's timing repair crashed with eight threads (signal 11 in the timer's
arrival search) and runs on one thread now. Its repair of 13a's extracted
route resized 10 cells for setup (-56.0 to +0.4 ps) and added 3 hold buffers
of 388 endpoints under the 5 ps margin, and then stopped at DRT-0297, so
neither pass has an ECO. And the top's GDS had its slices as dummy macros
placed about the wrong origin: KLayout reads LEF paths relative to the DEF,
and the slice LEF was given relative to the project's root. The stream
script makes its LEF paths absolute now. A DEF carries no global
connection rules either, so the first finish of 13b left the fillers'
supply pins on no net (sign-off's grid check); the finish stage states them
again.

Sign-off of 13a (``signoff run signoff/hrw_top.toml -D top_build=build/top-a
--record -j 7``, run by hand on the stage scripts' outputs, since the
build folder of 13a had moved on to 13b's power grid) was stopped during
its DRC, once 13b was ready; it had shown the GDS fault above (LVS: cells
differ), static IR drop of 3.35% on VDD and 5.35% on VSS against 2.0%
(worst at clock delay buffers on the central channel's rails), setup
-56.0 ps at SS and hold -48.8 ps at FF (func) and -76.8 ps (shift, on
lite_rst_n), slew over 320 ps on 199 pins (the stages' scan enables), clock
slew up to 110.9 ps at TT, and the RTL comparison with 2,045 registers
whose next state differs. Its structure and crossing failures (the
specified unread ``s_axil_wstrb``, constant response bit 0, and the two
reset synchronisers) were listed in the configuration as the specification
states them. Gate-level runs of the top stop on the slices' RTL assertions
in the first cycles: sign-off starts every register at random or at ones,
so the slices run before their reset has come down the spine. A sim-only
flag that held the assertions back until the first reset was tried and
failed as well (the RTL went back unchanged; synthesis was byte-identical
either way). Run 14 found why: the flag starts at 0, but the random start of
the reset chain down the spine shows false reset pulses of up to 7 cycles,
which set it while the logic upstream was still uncleared.

Sign-off of 13b (``signoff run signoff/hrw_top.toml -D top_build=build/top-b
--record -j 8 --out build/signoff/hrw_top``) passes lock, size, structure,
design, equivalence, bench, crossings, coverage, grid, placement,
parasitics, corners, power, macros, exceptions, constraints, SDC and the
mutant bars (antennas: the kit has none). It leaves open: gate-level runs
(the slices' assertions before the reset, as above); slew over 320 ps on
156 pins at SS; setup -83.4 ps at SS (72 endpoints) and hold -63.9 ps at FF
(317 endpoints) and -78.7 ps in shift; clock slew up to 120.5 ps at TT on
82 pins and port skew 49.8 ps on 2 registers; static IR drop 4.69% on VDD
and 4.78% on VSS, worst on the central channel's rails; the RTL comparison
(2,045 registers, 1 output, 24 macro inputs differ; 187 and 155 registers
unpaired); the router's markers in the west strip (11 metal spacings and 4
shorts on M3, off-grid clock-trunk shapes on M4 and M5), of which LVS finds
2 supply-to-signal shorts while the slices and every other net match.
Its DRC, run in windows over the whole die, had covered 573 windows after
75 minutes and would not have ended within the session, so the run was
stopped there: the top has no DRC result, and the run wrote no record to
runs/signoff.csv. A later run should take DRC last, or alone, once the rest
passes.

Flat timing of both levels on 13b's sign-off netlists and parasitics
(``make -j 2 -f scripts/targets/targets.mk flat-timing``) reads setup
-83.4 ps at SS, hold -66.1 ps (func, SS), -62.4 ps (func, FF) and -83.6 ps
(shift, SS), core_clk insertion 702 to 797 ps at SS (mean 736, skew
95.3 ps; 476 to 606 ps at FF, skew 129.8 ps) and lite_clk 727 to 732 ps. It
fails its own parasitics check too: 1,621 drivers have no parasitics in the
flat session and 2,909 only some, so its figures are partly without wires.

Run 14: the top with its bumps, a finer M7 grid and RTL-equal synthesis
-----------------------------------------------------------------------

Reading run 13b's sign-off logs showed that its IR run fed the top's grid
from the ends of the M8 straps at the die's east and west edges: the bump
map that the power-grid stage writes (``3_bumps.toml``) had never been named
in the configuration, so sign-off took the block pins as sources. It is now
included as a committed copy (``signoff/hrw_top.bumps.toml``), which
``make signoff-top`` compares with the one just built. With the bumps, 13b
still read 4.23% on VDD and 4.27% on VSS (``signoff run --only ir``). The
voltages along the worst rows show why: at a 10 um pitch each 12 um vertical
channel held one M7 pair, near its west side in columns 0 and 2 and near its
east side in column 1, and the spine stages' cells on the other side hung
on up to 9 um of M1 and M2 rail (29.9 mV at x 269.3 um, 9.5 mV at the strap
4 um away). The pairs now come every 5 um. At the channel's west mouth the
added stacks took the vertical tracks where the spine turns out of the strip,
and the global route overflowed 217 times there (run 14a, stopped), so the
added straps are cut out of the mouth (x under 30 um, y 268.6 to 310.5 um).

Sign-off's comparison with the RTL traced to synthesis: ``memory_share`` and
``opt_mem_widen`` packed the ingress credit counters four words to one, three
state machines were recoded one-hot under their old names, and
``s_axil_rresp[1]`` was merged into ``s_axil_bresp[1]``. Only 13 registers
really differed; the rest had lost their partners. Register arrays are now
mapped to flops before synthesis, flops are kept, and FSMs keep their
encoding. The new synthesis netlist passed sign-off's RTL comparison in full
(``signoff run --only rtl`` on a database of that netlist alone), for 24 more
flops (6,711) and 0.5% more of the top's own area.

The strip's clock leaves ran 125 um up the 20 um wide strip (20 flops over
3 by 127 um), which gave the 120 ps of clock slew at TT in 13b. The builder's
clusters are now held to ten sinks and 20 um. The trunk's wide rule leaves
M4 and M5, where the router left off-grid shapes. The flow's constraints
also time the resets' hold as shift mode does, so that repair sees it.

The ECO stage now reads the routed database through its DEF, and passes pin
access. On 13b's database (``build/eco-x``) it resized 12 cells for setup
(-49.3 to +6.9 ps) and added 647 hold buffers (-88.2 to -21.5 ps). Its
incremental global route then maze-routed 16,473 dirty nets for over 45
minutes against the mouth's overflow; bounded to five rounds with congestion
allowed, it ended, but four rounds of detailed routing left 259 markers and
open nets, and the finish stage read hold at -46.8 ps, partly from rerouted
clock leaves of neighbouring cells. The ECO now reroutes only the nets of
changed cells and of the cells that abut them, never a neighbour's clock
net, with up to 12 rounds.

Run 14 then placed 20,375 cells of the top's own. The clock stage read
core_clk at 667 to 738 ps at SS (spread 70.8 ps) on estimated wires, with
417 delay buffers, and setup -0.1 and hold +5.9 ps. The global route ended
with 81 overflows, all at the channel's west mouth (x 10 to 30 um, y 280 to
300 um), and the channel at 73.7 to 76.0% by the router's count, 46 to 47%
by the nets crossing it; setup -50.3 ps and hold -35.0 ps after the taps'
rebalance. Detailed routing (20 rounds, 80 minutes beside another run) ended with 31 markers:
19 M3 spacings to the supply stacks in the strip, 8 to recheck beside
stage 2 (x 262 um) and 4 M3 shorts beside stage 1 (x 133 and 141 um). On the
extracted route the flow read setup -79.4 ps and hold -64.7 ps. The ECO's
repair took setup to +5.2 ps (51 cells resized) and hold to -17.4 ps (336
buffers; the rest on ``u_slice_1/m_axis_tready``), for 1,644 changed cells
and 5,901 nets to reroute; but its detailed route did not converge (19,033,
7,699 and 6,759 markers in its first three rounds, 25 minutes), so it was
stopped, and the top was finished from the routed database without it.

Sign-off of run 14 (``signoff run signoff/hrw_top.toml -j 8 --only`` every
group but DRC and the RTL-only ones, which CI runs; runs/run14_reports.txt)
passes size, equivalence, structure, crossings, placement, macros, grid,
power, corners, parasitics, SDC, constraints and exceptions. The RTL
comparison now proves all of its items and fails only on its pending row,
which is removed. It leaves open: setup -79.4 ps at SS (77 endpoints, from
``u_ingress.data_read`` to ``spine_data``), hold -67.6 ps at FF (1,507
endpoints, strip to stage 0) and -49.3 ps at SS on a scan input of the
reset synchroniser; slew over 320 ps on 152 pins; clock slew up to 151 ps
at TT on 13 pins (82 in 13b) and port skew 54 ps on one register; static
drop 3.97% on VDD and 4.24% on VSS at stage 0 in the channel's west mouth,
where the added straps were cut, while the vertical channels, the worst
places of 13b, now read 1.0 to 1.7%; 23 router markers, of which LVS finds
2 supply-to-signal shorts beside stage 1; the gate-level runs; and the
level check, since the slice's GDS has no whole run of its own on record.
Its goals check erred only because the bench, which gives their figures,
was left out of this run; CI's bench run passes with them. DRC was not run.

Flat timing of both levels on run 14's sign-off netlists and parasitics now
annotates every driver (``unannotated drivers 0 partial 0``), and agrees
with sign-off on setup (-79.4 ps); hold reads -49.3 ps at SS and -66.7 ps
at FF in both modes. It reads core_clk insertion of 726.9 to 837.9 ps at SS
(skew 111.1 ps; 147.5 ps at FF) against 595 ps, and lite_clk 747.9 to
754.0 ps against 714 ps. The figures of 13b lacked the stages' wires and
are not comparable. The IR drop summed over both levels
(``targets-top``) reads 1.01% (VDD) and 0.99% (VSS) at the slices, and fails
on the top's own cells in the mouth (3.97% and 4.24% against 2.4%).

The gate-level runs' failure traced to the reset chain. A flag that starts
at 0 is not randomised, but after a random start the chain down the spine
shows false reset pulses of up to 7 cycles (300 seeds, eight slices), which
set it while the logic upstream is still uncleared. Assertions that arm
after 12 cycles of reset in a row pass sign-off's gate-level runs from every
start (24 of 24, on 13b's netlists). They change the slice's synthesis
netlist (+133 cells, same flops), so they wait in
``tests/gatesim/assertion_arming.patch`` for the next hardening of the slice.

Flat timing had left the spine stages' parasitics out: the top's flat net
names hold a slash, which sign-off's SPEF writes with the divider ``|``, and
107,026 nets went unread. The script now reads the top's SPEF from a copy
whose name map escapes the slash. BIST with the top's final netlist now
runs as ``make -f tests/sim.mk sim-bist-top``; on 13b's netlists it passes
(every slice done, 32 SRAMs), and its stuck-bit twin fails with five status
reads of 0xC01.

Unchecked so far
----------------

Run 14 had no DRC, and its ECO stage has no converged route. On run 14's
final netlist, with every slice as its final netlist, the scan shift passes
through all 36 chains (``sim-scan-top``: SCAN PASS) and the BIST run passes
(``sim-bist-top``: BENCH PASS, every slice done). The slice was not rebuilt,
so its figures stay those of run 9.
