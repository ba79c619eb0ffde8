# OpenROAD procedures shared by the stage scripts of both levels

proc read_corner_libraries {} {
  global corners macro_libs
  define_corners {*}[dict keys $corners]
  foreach corner [dict keys $corners] {
    foreach file [concat [cell_liberty_files $corner] $macro_libs] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

# The kit's wire estimate for clocks is 51 ohm/um; the tree will run on M5
# at 19, so clocks are estimated on M5.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc open_stage {database sdc threads} {
  global dont_use_cells
  set ::stage_start [clock seconds]
  set_thread_count $threads
  read_corner_libraries
  read_db $database
  read_sdc $sdc
  set_wire_parasitics
  set_dont_use $dont_use_cells
}

proc save_stage {path} {
  write_db $path
  puts "saved $path"
}

proc instance_area_um2 {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Cell and area figures: standard cells without taps, taps, macros, and the
# utilization of the core by all three.
proc design_figures {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 slvt 0 flops 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [instance_area_um2 $inst]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[string match *_SL [$master getName]]} {
        dict incr figures slvt
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict incr figures flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  dict set figures core_area $core_area
  set used [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]}]
  dict set figures utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
  dict set figures slvt_share [expr {[dict get $figures cells] ? 100.0 * [dict get $figures slvt] / [dict get $figures cells] : 0.0}]
  return $figures
}

# One line of figures for a stage, printed and appended to the level's summary.
proc report_stage {stage summary_file {timing 1}} {
  set figures [design_figures]
  set line [format "%-18s cells %6d flops %5d area %8.1f um2 macros %7.1f um2 util %5.1f%% slvt %4.1f%%" \
    $stage [dict get $figures cells] [dict get $figures flops] [dict get $figures cell_area] \
    [dict get $figures macro_area] [dict get $figures utilization] [dict get $figures slvt_share]]
  if {$timing} {
    set setup_wns [sta::worst_slack -corner ss -max]
    set setup_tns [sta::total_negative_slack -corner ss -max]
    set hold_wns [sta::worst_slack -corner ff -min]
    append line [format " | ss setup wns %.1f tns %.0f ps | ff hold wns %.1f ps" $setup_wns $setup_tns $hold_wns]
  }
  if {[info exists ::stage_start]} {
    append line [format " | %d s" [expr {[clock seconds] - $::stage_start}]]
  }
  puts $line
  set handle [open $summary_file a]
  puts $handle $line
  close $handle
}

# The bits of a port bus in index order, or a scalar port.
proc bus_ports {bus} {
  set entries {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {$name eq $bus} {
      lappend entries [list $name -1]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
      lappend entries [list $name $index]
    }
  }
  if {![llength $entries]} {
    error "no port $bus"
  }
  return [lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}]
}

# Pins spread evenly from x_from to x_to (um) on the north or south die edge.
proc place_pin_row {names edge x_from x_to layer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? double([$die yMax]) / $units : double([$die yMin]) / $units}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + $index * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[llength [$port getBPins]] == 0} {
      lappend unplaced [$port getName]
    }
  }
  if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
  }
}

proc set_routing_limits {} {
  global min_routing_layer max_routing_layer min_clock_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}
