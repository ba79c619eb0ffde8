# hrw_slice abstract for the top: the LEF, or the Liberty view of one corner
source flow/common/platform.tcl
source flow/common/procs.tcl

set build $::env(SLICE_BUILD)
set view $::env(SLICE_VIEW)
set_thread_count $::env(FLOW_THREADS)

# Each Liberty view is written in a session with its corner alone, because
# with several corners loaded every view gets the slow clock-to-output.
set view_libraries {slow SS fast FF typical TT}
if {$view eq "lef"} {
  read_db $build/6_1_global_route.odb
  write_abstract_lef -bloat_occupied_layers $build/hrw_slice.lef
  exit
}
if {![dict exists $view_libraries $view]} {
  error "no view $view"
}
dict set corners $view [list library [dict get $view_libraries $view]]
foreach file [concat [cell_liberty_files $view] $macro_libs] {
  read_liberty $file
}
read_db $build/6_1_global_route.odb

# The constraints are read without the driver on clk (::timing_model), which
# write_timing_model would count into every arc, and with the built tree.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(SLICE_SDC)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -global_routing

# The model carries the tree's insertion in its arcs and no source latency.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name hrw_slice_$view -cell_name hrw_slice $build/hrw_slice_$view.lib
