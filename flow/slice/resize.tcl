# hrw_slice electrical repair and detailed placement
source flow/common/platform.tcl
source flow/common/procs.tcl

set build $::env(SLICE_BUILD)
open_stage $build/4_1_global_place.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)

estimate_parasitics -placement
repair_design
detailed_placement
global_connect
estimate_parasitics -placement
report_stage repair_design $build/reports/summary.txt
save_stage $build/4_2_resize.odb
