# hrw_slice global route on M2 to M5, with repair on its parasitics
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
set ::clock_tree_built 1
# outputs repaired with 15 ps of hold beyond their budget (see the clock tree stage)
set ::flow_output_hold_margin 15
open_stage $build/5_clock_tree.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)
release_scan_enable_setup

# layers
# Signals stay within M2 to M5, below the slice's locked top layer. M2 loses more
# capacity than the rest to the followpins and pin access, and M3 carries most
# of the demand, so both are derated more than the upper layers; this eases
# detailed routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose

# timing on the route
estimate_parasitics -global_routing
report_stage global_route_initial $reports/summary.txt

# Repair on the route's parasitics, then a fresh route of the repaired
# netlist. The incremental route stopped with GRT-0228 (an edge usage of
# 65535) on this database, so every net is routed again.
# Slew is repaired with 10% to spare: sign-off's extraction read 328.8 ps
# against 320 on 19 scan-enable pins that the flow had repaired with none
# (run 15).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion_repaired.rpt -verbose

# antennas
# Diodes go in on the global route with a 30% ratio margin, so that detailed
# routing seldom needs another round.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt
global_connect
check_supply_connections

# reports
estimate_parasitics -global_routing
report_clock_insertion $reports/global_route_insertion.txt
report_stage global_route $reports/summary.txt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/global_route_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt

write_guides $build/6_1_global_route.guide
save_stage $build/6_1_global_route.odb
