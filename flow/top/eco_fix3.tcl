# hrw_top final ECO, third pass, on the second pass's database
# (flow/top/eco_fix2.tcl): hold delay cells go ahead of the hold misses of
# the one-corner sessions (flow/top/hold_corner.tcl) and come off paths
# whose setup the routed repairs left short, and the markers that the
# second pass's router left are routed again around keep-outs, every other
# net held.
#
# Setup. The egress-ready inputs, from the ports m<N>_axis_tready to the
# slices' m_axis_tready, carry the hold delay chains of the ECO rounds. On
# run 28's second pass they read -25.7 ps of setup at SS in one-corner
# timing, with 25 to 33 ps of hold at FF; u_slice_3, two cells shorter,
# read +7.8 ps and +17.0 ps, so a BUFx2 chain cell there is about 16.7 ps
# at SS and 8.0 ps at FF. A chain cell is taken off where the one-corner
# setup at SS is under the target, as many as reach it, while the lowest
# hold of every mode and corner keeps its floor at 8.5 ps a cell.
#
# Markers. Run 28's second pass ended at 42 markers, none of them
# moved by its 20 rounds: signal wires at the slices' edges, in the free
# strip between a slice's obstructions and its outline, on M6 in the
# clearance left at the ends of a slice's supply straps, and against the
# slices' and the held nets' obstructions. Each marker's box, widened by
# 0.1 um, becomes a routing obstruction on its metal layer for this route
# alone, unless it would meet a pin of one of the marker's own nets; the
# marker nets and the nets at them are then routed again.
source flow/top/load.tcl
source flow/common/eco_checks.tcl
source flow/common/eco_route.tcl
source flow/top/walls.tcl

set markers_file $::env(TOP_ECO_FIX_MARKERS)
set ::clock_tree_built 1
load_stage $build/6_3d_fix.odb
set_propagated_clock [all_clocks]
skip_lite_crossing_hold
set_routing_layers -signal M2-M7 -clock M6-M7
close_slices_m6
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_3d_fix.spef
}
set wired_before [wired_net_names]
global_route -start_incremental

# one-corner slacks: the lowest hold of every mode and corner, and the
# lowest setup at SS
set corner_slacks {}
foreach view {func_ss shift_ss func_ff shift_ff} {
  set path $reports/fix_$view.txt
  if {![file exists $path]} {
    error "no one-corner timing $path"
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 3} {
      error "unreadable line in $path: $line"
    }
    lassign $line name hold setup
    set slow [expr {[string match *_ss $view] ? $setup : 1e6}]
    if {[dict exists $corner_slacks $name]} {
      lassign [dict get $corner_slacks $name] low_hold low_setup
      set hold [expr {min($hold, $low_hold)}]
      set slow [expr {min($slow, $low_setup)}]
    }
    dict set corner_slacks $name [list $hold $slow]
  }
  close $handle
}
puts "eco fix 3: one-corner slacks of [dict size $corner_slacks] endpoints"

# hold: HB1xp67 chains, 12 ps a cell counted at FF and 40 at SS, 10 ps of
# setup kept, as in the first ECO round (flow/top/eco.tcl). Run 28's
# AXI4-Lite inputs read -46.5 ps at FF in shift, where the earlier passes
# had seen no hold at all (see flow/top/hold_corner.tcl), with 500 ps and
# more of setup in func.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
delay_hold_endpoints 10 12 10 40 HB1xp67_ASAP7_75t_R $corner_slacks
set new_cells {}
set named {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set named [$net getName] $net
      }
    }
  }
}

# hold delay cells off short setup paths, none of them made above
set setup_target 10.0
set setup_step 16.0
set hold_floor 5.0
set hold_step 8.5
set removed 0
set endpoints 0
dict for {name slacks} $corner_slacks {
  lassign $slacks hold setup
  if {$setup >= $setup_target} continue
  # the pin in the database, its instance's name with or without escapes
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "no instance for the endpoint $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin for the endpoint $name"
  }
  set wanted [expr {int(ceil(($setup_target - $setup) / $setup_step))}]
  set allowed [expr {int(floor(($hold - $hold_floor) / $hold_step))}]
  # the chain's cells on the pin's net and back, nearest first
  set chain {}
  while {[llength $chain] < min($wanted, $allowed)} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![string match hold_delay_* [$cell getName]] || ![dict exists $before [$cell getName]] ||
        [llength [[$iterm getNet] getITerms]] != 2} break
    lappend chain $cell
    set iterm [$cell findITerm A]
  }
  if {![llength $chain]} {
    puts [format "eco fix 3: %s setup %.1f ps, hold %.1f ps: no chain cell taken off" $name $setup $hold]
    continue
  }
  incr endpoints
  foreach cell $chain {
    # the cell's loads go to its input net, and its output net goes
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $cell} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $cell
    dict unset named [$output getName]
    odb::dbNet_destroy $output
    dict set named [$input getName] $input
    incr removed
  }
  puts [format "eco fix 3: %s setup %.1f ps, hold %.1f ps: %d chain cells off" $name $setup $hold [llength $chain]]
}
puts "eco fix 3: $removed hold delay cells taken off ahead of $endpoints endpoints"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the new cells legalized with the rest held
set changed_boxes {}
if {[llength $new_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      lappend locked $inst
    }
  }
  join_stage_fences
  legalize_off_walls $locked
  foreach inst $new_cells {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# markers
if {![file exists $markers_file]} {
  error "no marker report $markers_file"
}
set handle [open $markers_file]
set text [read $handle]
close $handle
set markers [regexp -all {violation type:} $text]
set boxes {}
set keep_outs {}
set marker_named {}
set tech [ord::get_db_tech]
foreach {all sources x1 y1 x2 y2 layer_name} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  lappend boxes $box
  set nets {}
  # split as text: a Tcl list would drop the escapes of a bus bit's name
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [string map {\\ ""} $name]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "marker net $name is not in the database"
    }
    if {![$net isSpecial]} {
      dict set marker_named $name $net
      lappend nets $net
    }
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "marker on an unknown layer $layer_name"
  }
  if {[$layer getType] ne "ROUTING"} continue
  set margin [expr {$units / 10}]
  lassign $box x1 y1 x2 y2
  set wide [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  # not over a pin of the marker's own nets on that layer
  set on_pin 0
  lassign $wide wx1 wy1 wx2 wy2
  foreach net $nets {
    foreach iterm [$net getITerms] {
      # the pin's box over all its layers
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] < $wx2 && [$pin_box xMax] > $wx1 && [$pin_box yMin] < $wy2 && [$pin_box yMax] > $wy1} {
        set on_pin 1
      }
    }
  }
  if {!$on_pin} {
    lappend keep_outs [list $layer {*}$wide]
  }
}
if {[llength $boxes] != $markers} {
  error "[llength $boxes] of $markers markers read from $markers_file"
}
if {$markers > 0 && [dict size $marker_named] == 0} {
  error "markers name no signal net to route again"
}
# the held nets at them: low wires within 0.05 um of a marker
set bins [file_boxes $boxes [expr {$units / 20}] [expr {5 * $units}]]
set near 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $marker_named [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[wire_over_boxes [wire_shapes [$net getWire]] $bins]} {
    dict set marker_named [$net getName] $net
    incr near
  }
}
set named [dict merge $named $marker_named]
puts "eco fix 3: $markers markers, [expr {[dict size $marker_named] - $near}] marker nets, $near nets at them, [llength $keep_outs] keep-outs"

if {[dict size $named] == 0} {
  global_route -end_incremental
} else {
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # the new cells' and the shortened chains' nets get new guides
  global_route -end_incremental
  clear_access_points
  set_thread_count [thread_count]
  # Nets whose low wires come within 0.1 um of a new cell are routed again
  # too (see hold_routed_nets).
  set held [hold_routed_nets $named $changed_boxes $build/6_3e_patches.def]
  # The keep-outs are made after the held nets' obstructions, so that
  # release_held_nets takes them off with those.
  foreach keep_out $keep_outs {
    odb::dbObstruction_create $block {*}$keep_out
  }
  detailed_route -or_seed 42 -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_fix3_drc.rpt
  release_held_nets $held
  check_wires_kept $wired_before
  if {![design_is_routed]} {
    error "unrouted nets remain after the final ECO's third pass"
  }
  check_antennas -report_file $reports/eco_fix3_antennas.txt
  global_connect
}
write_db $build/6_3e_fix.odb
