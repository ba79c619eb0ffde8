# hrw_top final ECO on the second round's routed and extracted database:
# hold misses that the round's route left, and the markers that its router
# left, are mended with every other net's wires held as obstructions (see
# flow/common/eco_route.tcl).
#
# Run 25's second round read hold -7.3 ps on its own timing and its route
# took u_slice_5's m_axis_tready, from the port, to -14.1 ps at sign-off (FF;
# +49.1 ps of setup at SS); the round's delay cells (HB1xp67, about 12 ps at
# FF for 40 at SS) had not been allowed there for that setup slack. Here the
# chains are of BUFx2 (about 9 ps at FF for 15 to 18 at SS).
#
# The round also ended its 20 rounds with 2 markers (an M2 spacing of a hold
# delay cell's net to the edge of u_slice_0 and an M3 short of a spine net to
# VSS), and run 24's sign-off had found 2 shorts at about the same places; a
# round that routes every touched net anew cannot be run again on them
# without moving the rest.
#
# A short against a supply net at a via stack of the grid comes from a pin
# under the stack: routed again alone, the spine net still shorted to VSS at
# the M3 landing of the stack at x 141.0 um, where the round had put a hold
# delay cell with its input under it (trial 25c). Cells of the net that lie
# within 0.3 um of such a marker are moved along their row off it first,
# and their nets are routed again too.
#
# Hold and setup are also read from one session per mode and corner
# (flow/top/hold_corner.tcl), as sign-off times them: in run 25c the flow's
# own two-corner session read the egress-ready inputs' hold about 7 ps better
# and their setup about 11 ps worse than sign-off, and left the core_clk to
# lite_clk crossings to it.
source flow/top/load.tcl
source flow/common/eco_checks.tcl
source flow/common/eco_route.tcl
source flow/top/walls.tcl

set markers_file $::env(TOP_ECO_FIX_MARKERS)
set ::clock_tree_built 1
load_stage $build/6_3b_eco.odb
set_propagated_clock [all_clocks]
skip_lite_crossing_hold
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
close_slices_m6
set block [ord::get_db_block]
# parasitics extracted in a session of their own
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_3b_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired_before [wired_net_names]
global_route -start_incremental

# slacks of the one-corner sessions: the lowest hold of every mode and
# corner, and the lowest setup at the slow corner
set corner_slacks {}
foreach view {func_ss shift_ss func_ff shift_ff} {
  set path $reports/hold_$view.txt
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
    if {![string match *_ff $view]} {
      set slow_setup $setup
    } elseif {[dict exists $corner_slacks $name]} {
      set slow_setup [lindex [dict get $corner_slacks $name] 1]
    } else {
      error "$name is timed at FF in $view but not at SS"
    }
    if {[dict exists $corner_slacks $name]} {
      lassign [dict get $corner_slacks $name] low_hold low_setup
      set hold [expr {min($hold, $low_hold)}]
      if {![string match *_ff $view]} {
        set slow_setup [expr {min($slow_setup, $low_setup)}]
      }
    }
    dict set corner_slacks $name [list $hold $slow_setup]
  }
  close $handle
}
puts "eco fix: one-corner slacks of [dict size $corner_slacks] endpoints"

# hold: BUFx2 chains, 8 ps a cell counted at FF and 18 at SS, 10 ps of setup
# kept
delay_hold_endpoints 10 8 10 18 BUFx2_ASAP7_75t_SL $corner_slacks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    lappend locked $inst
  }
}
join_stage_fences
legalize_off_walls $locked
set changed_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# signal nets named in the markers
if {![file exists $markers_file]} {
  error "no marker report $markers_file"
}
set handle [open $markers_file]
set text [read $handle]
close $handle
set markers [regexp -all {violation type:} $text]
set named {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set named [$net getName] $net
    }
  }
}
set supply_shorts {}
set marker_named {}
set marker_type ""
set marker_nets {}
foreach line [split $text "\n"] {
  if {[regexp {violation type: (.*)$} $line -> marker_type]} continue
  if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    if {$marker_type eq "Short" && [llength $marker_nets] == 2} {
      lassign $marker_nets first second
      if {[$first getSigType] in {POWER GROUND}} {
        lappend supply_shorts [list $second $x1 $y1 $x2 $y2]
      } elseif {[$second getSigType] in {POWER GROUND}} {
        lappend supply_shorts [list $first $x1 $y1 $x2 $y2]
      }
    }
    continue
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set marker_nets {}
  # The sources are split as text, not as a Tcl list, which would drop the
  # escapes that the database keeps in a bus bit's name.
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
    lappend marker_nets $net
    if {[$net isSpecial]} continue
    dict set named $name $net
    dict set marker_named $name 1
  }
}
puts "eco fix: [llength $new_cells] new cells, $markers router markers on [dict size $marker_named] signal nets"
if {$markers > 0 && [dict size $marker_named] == 0} {
  error "markers name no signal net to route again"
}

# The nearest place in the instance's row, or failing that in the rows up
# to three away, on their sites, where it overlaps no other cell and stays
# clear of x keep_x1 to keep_x2 (database units). Returns x, y and the
# row's orientation. In run 28 a repair buffer at such a short stood in a
# spine stage's full row in a vertical channel.
proc free_spot {block inst keep_x1 keep_x2} {
  set cell [$inst getBBox]
  set width [$cell getDX]
  set height [$cell getDY]
  lassign [$inst getLocation] x0 y0
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $x0 || [$row_box xMin] > $x0 + $width} continue
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y0)}]
    if {$distance <= 3 * $height} {
      lappend candidates [list $distance $row]
    }
  }
  if {![llength $candidates]} {
    error "[$inst getName] lies on no row"
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set y [lindex [$row getOrigin] 1]
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set occupied {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set box [$other getBBox]
      if {[$box yMax] <= $y || [$box yMin] >= $y + $height} continue
      lappend occupied [list [$box xMin] [$box xMax]]
    }
    set steps [list 0]
    for {set step 1} {$step <= 400} {incr step} {
      lappend steps -$step $step
    }
    foreach step $steps {
      set x [expr {$x0 + $step * $site}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
      if {$x < $keep_x2 && $x + $width > $keep_x1} continue
      set free 1
      foreach span $occupied {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $x $y [$row getOrient]]
      }
    }
  }
  error "no free place for [$inst getName] within 400 sites in its row or the three rows either side"
}

# cells at shorts against a supply, moved off them
set units [$block getDbUnitsPerMicron]
set reach [expr {round(0.3 * $units)}]
set supply_keep_outs {}
set moved {}
foreach short $supply_shorts {
  lassign $short net x1 y1 x2 y2
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  lassign $box x1 y1 x2 y2
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] + $reach < $x1 || [$cell xMin] - $reach > $x2 ||
        [$cell yMax] + $reach < $y1 || [$cell yMin] - $reach > $y2} continue
    dict set moved [$inst getName] [list $inst [$inst getLocation]]
  }
  lappend supply_keep_outs [list $x1 $x2 $y1 $y2]
}
dict for {name entry} $moved {
  lassign $entry inst location
  lassign [lindex $supply_keep_outs 0] keep_x1 keep_x2
  foreach keep_out $supply_keep_outs {
    lassign $keep_out x1 x2 y1 y2
    set cell [$inst getBBox]
    if {[$cell yMax] + $reach >= $y1 && [$cell yMin] - $reach <= $y2} {
      set keep_x1 $x1
      set keep_x2 $x2
    }
  }
  lassign [free_spot $block $inst [expr {$keep_x1 - $reach}] [expr {$keep_x2 + $reach}]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  puts "eco fix: $name moved from $location to [$inst getLocation]"
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set named [$net getName] $net
    }
  }
}
if {[dict size $moved] > 0} {
  check_placement -verbose
}

if {[dict size $named] == 0} {
  global_route -end_incremental
} else {
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # the new and moved cells' nets get new guides
  global_route -end_incremental
  clear_access_points
  # Nets whose low wires come within 0.1 um of a new or moved cell are
  # routed again too (see hold_routed_nets).
  set_thread_count [thread_count]
  set held [hold_routed_nets $named $changed_boxes $build/6_3c_patches.def]
  detailed_route -or_seed 42 -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_fix_drc.rpt
  release_held_nets $held
  check_wires_kept $wired_before
  if {![design_is_routed]} {
    error "unrouted nets remain after the final ECO"
  }
  check_antennas -report_file $reports/eco_fix_antennas.txt
  global_connect
}
write_db $build/6_3c_fix.odb
