# hrw_slice abstract for the top: the LEF, or the Liberty view of one corner
source flow/common/platform.tcl
source flow/common/procs.tcl

set build $::env(SLICE_BUILD)
set view $::env(SLICE_VIEW)
# the views go beside the slice's stages unless another folder is named
set out $build
if {[info exists ::env(SLICE_ABSTRACT_OUT)]} {
  set out $::env(SLICE_ABSTRACT_OUT)
  file mkdir $out
}
set_thread_count $::env(FLOW_THREADS)

# Each Liberty view is written in a session with its corner alone, because
# with several corners loaded every view gets the slow clock-to-output.
set view_libraries {slow SS fast FF typical TT}
# the routed slice unless a stage is named
set stage 6_final
if {[info exists ::env(SLICE_ABSTRACT_STAGE)]} {
  set stage $::env(SLICE_ABSTRACT_STAGE)
}
if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out/hrw_slice.lef

  # Signals stay below M6 (see the platform settings), so M6 holds the supply
  # pins alone and its obstruction is dropped, which leaves M7 over the slice
  # to the top; the top keeps off the slice's M6 by routing obstructions of
  # its own (flow/top/pdn.tcl). The routing, or the global route's guides
  # before it, must show no signal on M6. A placed stage has neither.
  set signal_on_m6 0
  if {$stage eq "6_final"} {
    set handle [open $build/6_final.def]
    set text [read $handle]
    close $handle
    set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
    set signal_on_m6 [regexp {(ROUTED|NEW) M6 } $nets]
  } elseif {![regexp {^[1-5]_} $stage]} {
    set handle [open $build/$stage.guide]
    set signal_on_m6 [regexp {\sM6\n} [read $handle]]
    close $handle
  }
  if {$signal_on_m6} {
    error "a signal of the slice is routed on M6"
  }
  set handle [open $out/hrw_slice.lef]
  set lef [read $handle]
  close $handle
  set obs_start [string first "\n  OBS\n" $lef]
  set obs_end [string first "\n  END\n" $lef $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    error "no obstruction section in $out/hrw_slice.lef"
  }
  set obs [string range $lef $obs_start $obs_end]
  if {![regsub {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $obs "\n" obs]} {
    error "no M6 obstruction in $out/hrw_slice.lef"
  }
  set handle [open $out/hrw_slice.lef w]
  puts -nonewline $handle [string replace $lef $obs_start $obs_end $obs]
  close $handle
  exit
}
if {![dict exists $view_libraries $view]} {
  error "no view $view"
}
dict set corners $view [list library [dict get $view_libraries $view]]
foreach file [concat [cell_liberty_files $view] $macro_libs] {
  read_liberty $file
}
read_db $build/$stage.odb

# The constraints are read without the driver on clk (::timing_model), which
# write_timing_model would count into every arc, and with the built tree. A
# placed stage has no tree, so its clock stays ideal; its model's clock tree
# path is then that of the unbuffered clock net (1,573 ps at SS), which the
# top's clock balance must not follow.
set ::clock_tree_built [expr {![regexp {^[1-4]_} $stage]}]
set ::timing_model 1
read_sdc $::env(SLICE_SDC)
# The routed slice is timed on its extracted parasitics, an earlier stage on
# its global route, or before that on its placement.
set_wire_parasitics
if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} elseif {[regexp {^[1-5]_} $stage]} {
  estimate_parasitics -placement
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
  estimate_parasitics -global_routing
}

# The model carries the tree's insertion in its arcs and no source latency.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name hrw_slice_$view -cell_name hrw_slice $out/hrw_slice_$view.lib
