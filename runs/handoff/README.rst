Hand-off views of run 17
========================

We built the hand-off views with ``make handoff`` on run 17's final databases
and sign-off outputs, kept as they were after that run, with flat timing run
again on them (it read the same figures as run 17's record). The build took
141 s on two threads and gave 144 files, 1,208 MB in all. The pictures here
are ``scripts/handoff/ir_map.py``'s, copied from ``build/handoff/ir``. Each
draws sign-off's static drop at the virus power, the worst instance in each
pixel, from no drop (blue) to the level's share of the limit (red): 2.0% for
the top and 0.4% for a slice. White is where no cell sits (the slices in the
top, the macros in a slice).

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
   * - ``hrw_top``
     - .. image:: hrw_top.VDD.png
          :width: 200
     - .. image:: hrw_top.VSS.png
          :width: 200
   * - ``hrw_slice``
     - .. image:: hrw_slice.VDD.png
          :width: 90
     - .. image:: hrw_slice.VSS.png
          :width: 90

The top's drop gathers along the central channel at the column points and
in the west strip, where the clock trunk and stage 0 stand. In the slice it
is highest at the macros' clock buffers.

The worst instances, from the first lines of the hand-off's tables:

.. list-table::
   :header-rows: 1

   * - level and rail
     - instance
     - drop
     - x, y (um)
   * - ``hrw_top`` VDD
     - ``clkbuf_1_1__f_u_spine_stage_1/data_clk``
     - 12.92 mV, 1.845%
     - 134.2, 295.9
   * - ``hrw_top`` VDD
     - ``hold10778``
     - 11.90 mV, 1.701%
     - 134.9, 295.9
   * - ``hrw_top`` VSS
     - ``place5089``
     - 8.46 mV, 1.208%
     - 269.3, 296.2
   * - ``hrw_top`` VSS
     - ``clkbuf_leaf_15_u_spine_stage_0/data_clk``
     - 8.34 mV, 1.191%
     - 18.5, 261.1
   * - ``hrw_slice`` VDD
     - ``u_body_buffer.u_high.u_macro_clock_buffer``
     - 2.31 mV, 0.329%
     - 92.7, 241.7
   * - ``hrw_slice`` VDD
     - ``u_template_store.u_high.u_macro_clock_buffer``
     - 2.17 mV, 0.310%
     - 76.1, 152.6
   * - ``hrw_slice`` VSS
     - ``u_template_store.u_high.u_macro_clock_buffer``
     - 1.66 mV, 0.237%
     - 76.1, 152.8
   * - ``hrw_slice`` VSS
     - ``clkload3``
     - 1.27 mV, 0.181%
     - 53.3, 98.8

The top's Liberty sessions, each with one corner, read the same worst slacks
as sign-off: setup -48.6 ps at SS, and hold -51.5, -47.9 and -47.7 ps at SS,
TT and FF. The hand-off GDS of the top gives 160 standard cells that the
flow's GDS holds twice (once from the kit, once through the slice's GDS)
their single copy.

The views read back from ``build/handoff`` alone. OpenSTA took the kit's SS
libraries, the slice's slow view, the top's three views, the top's netlist,
``hrw_top.func.SS.sdc`` and ``hrw_top.SS.spef`` and read setup -48.6 ps and
hold -51.5 ps, as sign-off did. Its setup TNS of -631.8 ps is 1.9 ps short
of sign-off's -633.7 ps, which we did not trace. OpenROAD read both LEFs on
the kit's: ``hrw_slice`` 113.076 x 279.72 um with 633 pins and ``hrw_top``
510.408 x 579.42 um with 2,860 pins.

Not done on this build: LVS on the hand-off GDS and ``.pg.v`` netlists, a
read of the views in a chip-level flow, and the other modes and corners of
the read-back.
