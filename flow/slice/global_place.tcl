# hrw_slice global placement and scan chains
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/scan.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
open_stage $build/3_pdn.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)
set_routing_limits

# Synthesis buffers go, so that repair buffers by placement; every port gets
# its own buffer.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_tag

global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# scan chains
set lengths [stitch_scan_chains 4 BUFx2_ASAP7_75t_$primary_tag]
set handle [open $reports/scan_chains.txt w]
puts $handle "chains [llength $lengths], lengths $lengths"
close $handle
puts "scan chain lengths: $lengths"

global_connect
estimate_parasitics -placement
report_stage global_place $reports/summary.txt
save_stage $build/4_1_global_place.odb
