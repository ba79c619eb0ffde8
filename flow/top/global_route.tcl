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
set held_names {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held_names [$inst getName]
  }
}
set rebalanced [rebalance_taps global_route]
# the cells from before the rebalancing that it did not take out
set held {}
foreach name $held_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend held $inst
  }
}
legalize_holding $held
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_balanced.rpt -allow_congestion

# setup repair on the global route
# The clock stage repairs on estimated wires; on the global route, with the
# taps rebalanced, setup read -46.4 ps (run 16a). Setup is repaired here on
# the route's parasitics. The estimator keeps the nets that the rebalancing
# edited as pending until a placement estimate, and repair_timing stops on
# them (EST-0104), so one is made first. The resizer's hold repair is not
# used here: in this session and in one started from the routed database, it
# stalled for over ten minutes in the database's instance naming (run 16a
# trials); delay cells made in the database stand in for it below.
estimate_parasitics -placement
estimate_parasitics -global_routing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Slew and capacitance too: the routed top had no repair of them, and
# sign-off found slew over 320 ps on 60 pins (run 15).
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 50 -skip_gate_cloning -max_passes 10
global_route -start_incremental
# Hold by chains of delay cells ahead of each endpoint under 15 ps (see
# delay_hold_endpoints). After the tap rebalancing, hold read -51.0 ps here
# on 2,645 endpoints, led by the input ports into u_ingress.input_data,
# whose registers are clocked about 100 ps after the mean arrival that the
# port budget counts from (run 17 trial). An HB1xp67 adds 12 to 15 ps at FF
# there; 40 ps a cell is allowed for at SS.
delay_hold_endpoints 15 12 20 40 HB1xp67_ASAP7_75t_R
join_stage_fences
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [[$inst getMaster] getName]} {
    lappend held $inst
  }
}
legalize_holding $held
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt -allow_congestion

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
