# hrw_slice congestion estimate: a global route of the placed database, not saved
source flow/common/platform.tcl
source flow/common/procs.tcl

set build $::env(SLICE_BUILD)
open_stage $build/4_place.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)
set_routing_limits
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $build/reports/place_congestion.rpt -verbose
