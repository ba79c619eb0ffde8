Rainy-HRW integration notes
===========================

These notes are for the chip that places ``hrw_top`` between the packet
buffer, the eight MACs and the configuration master. The ports and registers
are in the Rainy-HRW interface document and the behaviour in the Rainy-HRW
specification.

Clock and the AXI4-Lite phase
-----------------------------

``clk`` is the only clock input. It enters at the southwest corner, where the
neighbour that sources it sits. The AXI4-Lite port runs on ``lite_clk``, which
``hrw_clock_div`` makes inside the top by passing every second edge of
``clk``. The master runs from the same core clock and must present and sample
``s_axil_*`` on the edges of ``lite_clk``. It finds them from ``lite_phase``:
a ``lite_clk`` rising edge ends every core cycle in which ``lite_phase`` is
high.

For example, if ``lite_phase`` is high in core cycles 10, 12 and 14, then
``lite_clk`` rises at the end of those cycles. A master that raises
``s_axil_arvalid`` just after the end of cycle 10 has it sampled at the end
of cycle 12.

The budgets of the AXI4-Lite port (1,040 ps in and out) count from the mean
``lite_clk`` arrival at the top's registers, which the clock tree balances to
within about 60 ps of the ``core_clk`` mean. ``lite_phase`` comes from a
register on ``core_clk`` and is timed as a core-clock output.

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous, active low, and synchronised
inside the top. ``rst_n`` must be held low for at least 16 core cycles and
``lite_rst_n`` for at least 8. The MACs are expected to share ``rst_n`` and to
abandon a frame that is open when it is asserted. The packet buffer may keep
its own reset: after ``rst_n`` the top discards beats up to the next one with
the first-beat flag (``s_axis_tuser`` bit 46). A configuration master reset by
``lite_rst_n`` alone can start a new access at once; a window access that was
in flight is finished inside the top and its reply dropped, so the new access
may wait for it.

After a core reset every template must be loaded again, since the
descriptor tables are cleared. The same holds after BIST for the templates of
that slice.

Port timing
-----------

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
     - 380 ps
   * - ``mN_axis_*``
     - north (0 to 3), south (4 to 7)
     - ``core_clk``
     - 470 ps (``tready``)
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
     - given in the constraints
   * - ``scan_*``, ``test_mode``
     - west and beside each slice
     - ``scan_clk``, 10 ns
     - in ``shift`` only
     - in ``shift`` only

Every delay counts from the mean clock arrival at the top's registers. The
input delay of ``mN_axis_tready`` is not in the requirements; 470 ps is used,
as for the outputs, because the MACs sit as far away in both directions.

Power and bumps
---------------

Supply enters only through bumps on a 50 um grid over the whole top, VDD and
VSS alternating. The bump map used for the IR analysis is generated with the
power grid and is listed in the sign-off configuration of the top. The static
drop budget is 2.0% from the bumps to the slice pins and 0.4% inside a slice,
at the power-virus load.
