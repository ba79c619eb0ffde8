# hrw_top global route on M2 to M7, repaired on its parasitics
source flow/top/load.tcl
source flow/top/channel.tcl
source flow/common/clock.tcl
source flow/top/clock_balance.tcl
# The constraints are read with the tree built, so that the port delays
# count from the registers' mean clock arrival and not from the ideal clock.
set ::clock_tree_built 1
load_stage $build/5_clock_tree.odb
set_propagated_clock [all_clocks]
skip_lite_crossing_hold
set_dont_use $dont_use_cells

set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 serve the pins of the stage and strip cells. M4 to M7 carry long
# straight wires along and across the channels, and over the slices M6 and
# M7 are open between the supply straps, so they are derated less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.1
global_route -congestion_report_file $reports/global_route_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

# clock balance on the global route
# The taps were balanced on estimated wires at the clock stage; on the global
# route the spine stages' registers came out up to 160 ps after the west
# strip's (run 13). Only the delay buffers ahead of the taps change here, so
# the rest of the route stays.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
set rebalanced [rebalance_taps global_route]
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_balanced.rpt -allow_congestion

# Timing is repaired after detailed routing, on extracted parasitics: repair
# here, with the route kept incremental, ran for over ten minutes on its
# first pass without a result.

# antennas
# They are only counted here, since repair_antennas drops the global route
# (EST-0005 after it); the detailed-route stage repairs them.
check_antennas -report_file $reports/global_route_antennas.txt
global_connect
write_guides $build/6_1_global_route.guide

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
report_channel_use $build/6_1_global_route.guide global_route
write_db $build/6_1_global_route.odb
