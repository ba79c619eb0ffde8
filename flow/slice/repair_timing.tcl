# hrw_slice setup repair ahead of the clock tree
source flow/common/platform.tcl
source flow/common/procs.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
open_stage $build/4_2_resize.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)

# Repair aims 15 ps past zero, so that the clock tree and routing have some
# slack to take from this ideal-clock estimate.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage place $reports/summary.txt

# reports
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_ss.txt
report_checks -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 \
  -format end > $reports/place_setup_ends_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

save_stage $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
