# hrw_top threshold-voltage ECO on the final ECO stage's third pass, routed and extracted
# database: the cells of the last late paths go to SLVT, and those of the
# last hold paths back to RVT where setup allows (flow/common/vt_swaps.tcl).
# The swaps are only chosen here; flow/top/to_def.tcl writes them into the
# DEF that the finish stage reads. The second ECO round's repairs lost their
# setup margin once routed (run 28: +30.6 ps on its own timing, -8.6 ps
# extracted), and a swap moves no wire.
source flow/top/load.tcl
source flow/common/vt_swaps.tcl
set ::clock_tree_built 1
load_stage $build/6_3e_fix.odb
set_propagated_clock [all_clocks]
skip_lite_crossing_hold
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_3e_fix.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A swap notifies the global router, which stops (signal 11) unless an
# incremental route is open.
global_route -start_incremental
set hold_before [sta::worst_slack -corner ff -min]
choose_vt_swaps 10 3 25
set hold_after [sta::worst_slack -corner ff -min]
set setup_after [sta::worst_slack -corner ss -max]
puts [format "eco vt: hold %.1f ps before, %.1f ps after; setup %.1f ps after" $hold_before $hold_after $setup_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error [format "the swaps break hold: %.1f ps" $hold_after]
}
write_vt_swaps $before $build/6_3f_swaps.txt
