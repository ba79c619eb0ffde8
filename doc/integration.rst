Rainy-HRW integration notes
===========================

``hrw_top`` is a hard block of 510.408 x 579.420 um in ASAP7 that holds its
own logic in a west strip and eight hardened ``hrw_slice`` instances in two
rows of four. It takes frames from the packet buffer on the west edge, sends
four egress streams out of the north edge and four out of the south edge,
and is configured over AXI4-Lite at the southwest corner, next to ``clk``.
Supply comes only from bumps over the whole block. The ports and registers
are in the Rainy-HRW interface document and the behaviour behind them in the
Rainy-HRW specification.

The block is not signed off. The last top taken to GDS and through
sign-off is run 32's, built with the committed flow (commits 9953ec6 to
002f60d) on run 32's slice, both on the current RTL, and the figures and
open items below are theirs. The slice passes every sign-off check
(SIGNOFF PASS), with setup +13.45 ps at SS and hold +4.62 ps at FF. The top
passes setup at SS, TT and FF in both modes (+6.3 ps at SS in ``func``),
hold at SS and TT (+15.1 and +12.8 ps), LVS (clean), DRC in the deck's
sampled windows (604 of the die's 3,016), power, the clock checks,
equivalence and the gate-level bench. The project's scan shift simulation
through all 36 chains and its gate-level BIST also pass with the top and
its eight slices final. The top fails on hold at FF, on slew on one net, on
static IR drop on VDD and on routing at one slice's west wall, so its
sign-off ends SIGNOFF FAIL and no build can be handed over yet. Its
sign-off record still holds run 25c's figures. Each miss is listed under
Known limits and open items.

Hand-off views
--------------

``make signoff`` builds both levels from the sources to GDS and runs
sign-off and the project's own checks. ``make handoff`` then builds every
view into ``build/handoff``, with ``MANIFEST.csv`` giving each file's size
and sha256. It rebuilds nothing of the flow and runs no check of its own in
place of sign-off. It stops with a message when a database, a sign-off
output or a flat timing report is missing, or when sign-off ran on other
databases than those in ``build/``, and the folder is cleared first so that
no earlier view stays behind. The inputs are make variables
(``HANDOFF_SLICE_BUILD``, ``HANDOFF_TOP_BUILD``, ``HANDOFF_SIGNOFF`` and
``HANDOFF_FLAT``), which default to the folders that ``make signoff``
leaves. On run 17's databases it took 141 s on two threads and wrote 144
files (1.2 GB).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from
   * - GDS
     - ``gds/hrw_top.gds`` (the slices inside), ``gds/hrw_slice.gds``
     - the flow's GDS of both levels
   * - LEF
     - ``lef/hrw_top.lef``, ``lef/hrw_slice.lef``
     - ``write_abstract_lef`` of the top, the slice's own abstract
   * - Liberty of the top at SS, TT and FF
     - ``lib/hrw_top_{slow,typical,fast}.lib``
     - ``write_timing_model``, one corner per session, on sign-off's parasitics and ``func`` constraints
   * - Liberty of the slice
     - ``lib/hrw_slice_{slow,typical,fast}.lib``
     - the slice's own abstract, on the flow's extraction, which the top was built on
   * - netlists
     - ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``
     - the final databases; ``.pg.v`` has the supply pins and every cell, for LVS
   * - parasitics
     - ``spef/LEVEL.{SS,TT,FF}.spef``
     - sign-off's extraction
   * - constraints
     - ``sdc/LEVEL.{func,shift}.{SS,TT,FF}.sdc``
     - the constraints that sign-off timed, in ps and fF
   * - timing reports
     - ``timing/LEVEL/MODE/CORNER/*.rpt``, ``timing/flat/flat_MODE_{SS,FF}.txt``
     - sign-off, and the flat timing of both levels
   * - power-virus activity
     - ``activity/LEVEL.activity.tcl``, ``activity/README.txt``
     - sign-off's run of the bench's workload over its steady window
   * - IR drop
     - ``ir/LEVEL.{VDD,VSS}.worst.csv``, ``ir/LEVEL.{VDD,VSS}.png``
     - sign-off's static analysis at the virus power
   * - bump map
     - ``bumps/hrw_top.bumps.csv``
     - the power-grid stage

A few points need care:

- The port budgets count from the mean clock arrival at the registers, which
  the constraints name as a reference pin. That register is found at each
  corner, so there is one constraint file per mode and corner.
- The constraint files begin with ``set_units -time ps -capacitance fF``. A
  tool with libraries in ns warns there (OpenSTA STA-0345) and must not go on,
  or every value is read 1,000 times too small. Sign-off's own
  ``effective.sdc`` is in ns and fF, which is why it is not handed over as it
  stands.
- The SPEF files of the three corners are the same, because the kit gives
  one set of wire resistances and capacitances. They name the hierarchy
  with the divider ``|``, as their header states.
- The SRAMs are the kit's abstract macros (``fakeram_256x128`` and
  ``fakeram7_64x256``). Their GDS cells are empty, and their timing is a
  typical view with a 10% derate, so every figure that rests on them is an
  estimate.
- The flow's own GDS of the top holds each standard cell that both levels
  use twice over, because it reads the kit's cell layouts and then the
  slice's GDS, which brings them again. The hand-off GDS gives those cells
  (160 on run 17) the slice's single copy and checks that every cell of the
  slice comes through unchanged.
- The top's Liberty views time the slices through their own views, as the
  top was built. ``clk`` has no driver in the model, so its arcs start at the
  port.

Clock
-----

``clk`` is the only clock input. It enters at the southwest corner, beside
the neighbour that sources it, and a trunk climbs the west strip on M7 at
three times the wire width and runs east along the central channel on M6
at the normal width to the channel's centre.
There it splits as an H-tree to the middle of each half, and each half's
buffer feeds one buffer beside each of its four slices' clock pins. The
trunk's buffers in the channel stand in the vertical channels between the
columns. The west strip's registers and the spine stages hang on a return
branch that leaves the trunk beside the centre's buffers and runs back west
along the central channel and up and down the strip, so that they share the
trunk with the slices as far as the centre; each tap is balanced to the
slices' registers.

The figures below are from the project's flat timing of both levels, run
32's top on run 32's slice (``scripts/targets``), at SS unless the row says
otherwise. Insertion is
counted from the rising edge at ``clk`` to every register and SRAM clock pin,
the slices included.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 32
   * - ``core_clk`` insertion
     - at most 595 ps
     - 699.3 to 811.8 ps, mean 742.6 ps
   * - ``core_clk`` skew
     - at most 100 ps
     - 112.5 ps (120.8 ps at FF)
   * - ``lite_clk`` insertion
     - at most 714 ps
     - 786.0 to 790.4 ps, mean 787.9 ps
   * - ``lite_clk`` skew
     - at most 100 ps
     - 4.4 ps

The ``core_clk`` and ``lite_clk`` insertion limits and the ``core_clk`` skew
limit are missed, and the ``lite_clk`` skew is met. The port budgets count
from the mean arrival, so until the insertion limit is met the neighbours'
clocks must be balanced to this block's mean ``core_clk`` insertion at SS,
as the table gives it, and not to the limit.

The AXI4-Lite phase
~~~~~~~~~~~~~~~~~~~

The AXI4-Lite port runs on ``lite_clk``, which ``hrw_clock_div`` makes inside
the top by passing every second rising edge of ``clk``. The master runs from
the same core clock and must present and sample ``s_axil_*`` on the edges of
``lite_clk``. It finds them from ``lite_phase``: a ``lite_clk`` rising edge
ends every core cycle in which ``lite_phase`` is high.

For example, if ``lite_phase`` is high in core cycles 10, 12 and 14, then
``lite_clk`` rises at the end of those cycles. A master that raises
``s_axil_arvalid`` just after the end of cycle 10 has it sampled at the end
of cycle 12.

``lite_phase`` comes from the divider's toggle register on ``core_clk`` and
is timed as a core-clock output. While both resets are asserted the toggle
is held high, so ``lite_clk`` runs at the core rate and ``lite_phase`` stays
high. In ``shift`` the divider's gate passes every edge.

Resets
------

Both resets are asynchronous, active low, and synchronised inside the top
by two registers in their own clock's domain. ``clk`` must run while they
are asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum length
     - while asserted
   * - ``rst_n``
     - everything on ``core_clk``: ingress, spine, registers, time of day, slices
     - 16 core cycles
     - ``s_axis_tready`` low from the cycle that ends on the 4th ``clk`` edge after the fall, column k's ``mN_axis_tvalid`` (N = k, k + 4) from the one that ends on the (7 + k)th; the AXI4-Lite slave takes no access from the 5th edge and ends one that the core has not answered with SLVERR. ``s_axis_tready`` is high from the cycle that ends on the 4th edge after the rise
   * - ``lite_rst_n``
     - the AXI4-Lite slave only
     - 8 core cycles (4 ``lite_clk`` cycles)
     - the AXI4-Lite port is idle, and traffic goes on

At power-up both resets are asserted together for at least 16 core cycles
and may be released in either order. ``rst_n`` travels down the spine one
register per stage, so the slices of column k leave reset k+2 cycles after
the ingress. After a core reset ``CONTROL.enable`` is 0 and the descriptor
tables are cleared, so software loads every template it uses through the
slice windows before it sets ``CONTROL.enable``.

Either reset can be asserted alone at any time:

- ``rst_n`` alone. The MACs are expected to share it and to abandon a frame
  that is open when it is asserted, since that frame ends without ``tlast``.
  The packet buffer may keep its own reset: after ``rst_n`` the top discards
  beats up to the next one with the first-beat flag (``s_axis_tuser`` bit
  46). An access that the core has not answered is ended with SLVERR.
- ``lite_rst_n`` alone. A write whose address and data were both accepted
  takes effect and its response is lost. A window access that was in flight
  is finished inside the top and its reply dropped, so the next access may
  wait for it.

The AXI4-Lite outputs are in their reset state by the sixth rising edge of
``clk`` after ``lite_rst_n`` falls, and by the fourth when ``rst_n`` is low
too. In ``test_mode`` each synchronised reset is taken straight from its port,
so the tester holds the resets during shift.

Port timing
-----------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF. Delays count from the mean clock arrival at the top's registers, and
every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``
     - west
     - ``core_clk``
     - 425 ps
     - 380 ps (``s_axis_tready``)
   * - ``mN_axis_*``
     - north (N = 0 to 3), south (N = 4 to 7)
     - ``core_clk``
     - 470 ps (``mN_axis_tready``)
     - 470 ps
   * - ``s_axil_*``
     - southwest
     - ``lite_clk``
     - 1,040 ps
     - 1,040 ps
   * - ``lite_phase``
     - southwest
     - ``core_clk``
     - none
     - 520 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - west and beside each slice
     - ``core_clk``
     - 200 ps
     - 200 ps
   * - every port in ``shift``
     - all
     - ``scan_clk``, 10 ns
     - 2,000 ps
     - 2,000 ps
   * - ``rst_n``, ``lite_rst_n``
     - southwest
     - none
     - 943 ps to the first synchroniser register, no hold
     - none

``lite_phase`` gets the same share of one core cycle (520 of 943 ps) as the
AXI4-Lite outputs get of a ``lite_clk`` cycle, because the master sits at the
same corner. The requirements give no input delay for ``mN_axis_tready``, so
it takes 470 ps, as the outputs do. In ``func``, ``scan_en`` and
``test_mode`` are held at 0.

Power and bumps
---------------

Supply enters only through 110 bumps of 16 um on a 50 um grid, 11 rows of 10
from (30.204, 39.710) um, with VDD and VSS alternating along rows and
columns (bump B0_0 at the southwest is VDD). Each bump feeds the M9 straps
under it, M8 and M9 carry the supply over the block, and the slices take it
at their M6 pins. ``bumps/hrw_top.bumps.csv`` lists every bump, and the
sign-off configuration of the top reads the same map.

The static drop limit is 3% at 1.25 times the virus power, which is 2.4% at
the virus power. It is shared as 2.0% for the top, from the bumps to the slice
pins, and 0.4% inside a slice. Sign-off's figures of run 32's top and
slice, at 0.7 V and the virus power:

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD drop
     - VSS drop
     - limit
   * - ``hrw_top``, bumps to every instance
     - not read on run 32
     - 2.0044% (14 mV), at ``input139``, an input port's buffer on the west edge
     - within its share, figure not read
     - 2.0%
   * - ``hrw_slice``, pins to every instance
     - 47.353 mW, 18.4 mW of it in the SRAMs
     - 0.28% (1.95 mV)
     - 0.28% (1.94 mV)
     - 0.4%

The worst drops of both levels added at every instance are 2.004% on VDD
and 1.350% on VSS, both on the top's own cells (targets-top), within the
2.4% limit. The IR tables list the 1,000 worst instances of
each level and rail, without fillers and taps, and the pictures draw each
level from no drop (blue) to its share of the limit (red).

Scan
----

Full scan is inserted at both levels. All 36 chains end on top ports: four
of the top and four of each slice.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops (run 32)
   * - top
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,793 to 1,794
   * - slice k (k = 0 to 7)
     - ``scan_in[4k+7:4k+4]``, ``scan_out[4k+7:4k+4]``
     - 4,019 to 4,020

Shift runs at 100 MHz on ``clk`` with ``test_mode`` and ``scan_en`` at 1, so
a full load takes 4,020 cycles (40.2 us). ``scan_en`` opens every clock gate,
and ``test_mode`` takes the resets straight from their ports, which the
tester holds inactive. No chain ends on a synchroniser's first stage. Three
of each slice's four chains invert between ``scan_in`` and ``scan_out``, so
the pattern tool must take each chain's inversion from the netlist.

BIST
----

Each slice tests its four SRAMs with March C- on command over AXI4-Lite:

#. Write bit k of ``BIST_START`` (0x0008). Frames for slice k, and every frame
   behind them, wait at the ingress.
#. Once every credit of slice k is back, the top starts the run and polls the
   slice until it is done. Read ``BIST_STATUS`` (0x000C) until bit 8+k (done)
   is set. Bit 16+k is set when every macro passed. After a failure, the
   slice's ``STATUS`` (offset 0x4C of its window) names the failing macros.
#. Load the slice's templates again, since BIST leaves the template macros
   cleared.
#. Write bit k of ``BIST_RELEASE`` (0x0024).

Several slices can run at once. On an idle block, ``BIST_STATUS`` shows done
2,579 to 2,840 cycles after the ``lite_clk`` edge that accepts the
``BIST_START`` write for one slice, and 2,639 to 2,894 for five at once in
columns 0, 0, 1, 2 and 3 (such as slices 0 to 4), depending on the phase of
the 256-cycle ``STATUS`` poll (2.4 to 2.7 us at 943 ps). The time is counted
to the ``lite_clk`` edge that accepts a read of ``BIST_STATUS``, so every
read accepted from then on shows done and none accepted before does. For
slice k alone, in column c = k mod 4, it is 2,579 + 2c to 2,834 + 2c cycles,
and each further slice started by the same write adds 12 + 2c for its own
column. Under traffic the run starts only
when the slice's frames in flight have left. Window accesses to a slice in
BIST answer SLVERR until it is done.

Known limits and open items
---------------------------

These items are open on run 32's top, as its sign-off and the flat timing
of both levels found them. The project's pending list gives each with its
cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - top routing
     - 13 router markers (M4, M5 and M6 shorts and one M6 spacing), all within 0.5 um of ``u_slice_6``'s west wall, where five ``spine_desc`` nets come down through M6 and M5 onto their M4 wall pins inside the slice's outline. 14 M6 shapes of those nets lie over the slice. Whether the DRC's sampled windows cover the markers was not read.
   * - top hold at FF
     - -7.6 ps in ``func`` and ``shift``, from ``m5_axis_tready`` to ``u_slice_5/m_axis_tready`` (4 endpoints, -23.3 ps in all)
   * - top slew
     - 13 pins over the 320 ps limit at SS (worst 336.9 ps) and 29 at FF, all loads of ``net6812``, which ``place6812`` (a BUFx10) drives to 65 loads. Capacitance is within its limits.
   * - top static IR drop
     - VDD over the top's share at an input port's buffer on the west edge, as in the table under Power and bumps, where the nearest VDD stacked vias of the grid stood 7.8 um in from the edge. The flow now keeps those vias; no top built with it has been through sign-off.
   * - flat timing
     - fails on hold at FF, -23.7 ps in ``func`` (TNS -218.1 ps) and -23.9 ps in ``shift``, the worst on ``m3_axis_tready`` to a clock gate of ``u_slice_3``'s egress, an input whose budget counts there from the mean arrival over both levels' registers. Setup (+10.8 ps) and hold (+9.8 ps) at SS pass.
   * - clock insertion and skew
     - ``core_clk`` and ``lite_clk`` insertion and ``core_clk`` skew over their limits, as in the clock table

Other limits of the hand-off:

- Release 1.0 is commit b7e3cf4, whose ``make handoff`` gives run 21's
  views (run 21's figures, not the figures above); a fresh clone of it
  rebuilt both levels bit for bit (runs, release run 2). Runs 22 to 33 have
  not had a fresh-clone run of ``make signoff``.
- ``make handoff`` has not been run since run 22.
