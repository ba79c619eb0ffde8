Hand-off views of run 21
========================

``make handoff`` ran on run 21's final databases and sign-off outputs, right
after that run's ``make signoff``. The build took 149 s and gave 144 files,
1,256 MB in all (build/handoff/MANIFEST.csv). The pictures here are
``scripts/handoff/ir_map.py``'s, copied from ``build/handoff/ir``. Each draws
sign-off's static drop at the virus power, the worst instance in each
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

The worst instances, from the first lines of the hand-off's tables:

.. list-table::
   :header-rows: 1

   * - level and rail
     - instance
     - drop
     - x, y (um)
   * - ``hrw_top`` VDD
     - ``clock_delay_118``
     - 12.12 mV, 1.732%
     - 134.4, 296.5
   * - ``hrw_top`` VDD
     - ``clock_tap_stage_1_gates``
     - 12.12 mV, 1.732%
     - 134.3, 296.5
   * - ``hrw_top`` VSS
     - ``hold7855``
     - 8.69 mV, 1.242%
     - 0.6, 329.1
   * - ``hrw_top`` VSS
     - ``u_ingress.data_entry[2958]$_DFF_P_``
     - 8.68 mV, 1.240%
     - 0.8, 329.1
   * - ``hrw_slice`` VDD
     - ``u_body_buffer.u_high.u_macro_clock_buffer``
     - 1.87 mV, 0.267%
     - 92.7, 241.7
   * - ``hrw_slice`` VDD
     - ``u_template_store.u_high.u_macro_clock_buffer``
     - 1.86 mV, 0.266%
     - 76.1, 152.0
   * - ``hrw_slice`` VSS
     - ``u_template_store.u_high.u_macro_clock_buffer``
     - 1.76 mV, 0.252%
     - 76.1, 151.7
   * - ``hrw_slice`` VSS
     - ``_57694_``
     - 1.74 mV, 0.248%
     - 76.2, 151.7

The views were not read back from ``build/handoff`` alone on run 21 (run
17's were), and the top's Liberty views were not compared with sign-off's
slacks on this run. The views come from a design that is not signed off.
