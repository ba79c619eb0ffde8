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

The records below give the cause and the fix of each.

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

Unchecked so far
----------------

No level has a routed database yet, so DRC, LVS, IR drop and extracted timing
have not been run.
