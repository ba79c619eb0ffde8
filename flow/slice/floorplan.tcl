# hrw_slice floorplan
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)
set ::stage_start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
read_physical_views
read_corner_libraries
read_verilog $build/1_synth.v
link_design hrw_slice
read_checked_sdc $::env(SLICE_SDC)
set block [ord::get_db_block]

# scan flops
set swapped [replace_scan_flops scan_en]
puts "scan flops: $swapped"

# outline
# Frozen at RTL freeze (run 15): the cells after scan then, grown by 15% for
# repair, buffering and the clock tree, and the macros, at 53% utilization
# and 1:2.5, gave a core of 110.916 x 277.560 um. Sized from each synthesis
# instead, the RTL batch of run 18 grew the die to 114.48 x 282.96 um,
# over the frozen outline's area.
set figures [design_figures]
set cell_area [dict get $figures cell_area]
set macro_area [dict get $figures macro_area]
set core_width 110.916
set core_height 277.560
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# macros
# Both columns stand on the core's edges with their pins (the macro's left
# edge, M4) facing inward, so the west ones are mirrored. Macro bottoms sit on
# 2.16 um, where a row boundary meets an M4 track, so the pins are on track.
# The pair of a macro as {low high}, by the wrapper names u_low and u_high:
# the low half goes west, under the low half of the spine pins.
proc macros_of {master} {
  set found {}
  foreach half {u_low u_high} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match *${half}.* [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 2} {
    error "expected $master under u_low and u_high, found [llength $found]"
  }
  return $found
}

proc snap_down {value} {
  return [expr {floor($value / 2.16) * 2.16}]
}

proc place_macro_pair {master y} {
  global core_left core_right
  lassign [macros_of $master] west east
  set width [expr {double([[$east getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  place_macro -macro_name [$west getName] -location [list $core_left $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
  return [list $west $east]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The spine band at the north end holds the spine input registers and the
# body writer beside the west-edge spine pins, which take its top 32 um; the
# body buffer hangs below it, the template store below that, and the southern
# third is free for patch, merge and egress.
set spine_band 36.72
set macro_gap 4.32
set body_height [height_of [lindex [macros_of fakeram_256x128] 0]]
set template_height [height_of [lindex [macros_of fakeram7_64x256] 0]]
set body_bottom [snap_down [expr {$core_top - $spine_band - $body_height}]]
set template_bottom [snap_down [expr {$body_bottom - $macro_gap - $template_height}]]
set body_macros [place_macro_pair fakeram_256x128 $body_bottom]
set template_macros [place_macro_pair fakeram7_64x256 $template_bottom]
puts [format "body macros at y %.2f, template macros at y %.2f, southern logic %.1f um" \
  $body_bottom $template_bottom [expr {$template_bottom - $margin}]]

# Soft blockages keep global placement out of the channel between the body
# and template macros on each side; legalization and buffering may still use it.
set units [$block getDbUnitsPerMicron]
foreach body $body_macros template $template_macros {
  set body_box [$body getBBox]
  set template_box [$template getBBox]
  set channel [odb::dbBlockage_create $block \
    [expr {min([$body_box xMin], [$template_box xMin]) - round(2 * $units)}] \
    [$template_box yMax] \
    [expr {max([$body_box xMax], [$template_box xMax]) + round(2 * $units)}] \
    [$body_box yMin]]
  $channel setSoft
}

# pins
# The spine inputs, rst_n and the returns face the column's stage register in
# the vertical channel west of the slice, from the north end down: controls
# and returns first, then the descriptor and the data. They sit on every
# other M4 track (0.096 um), so that the 329 pins take 32 um of edge. M6 is
# left to the supply straps (see the routing layers in the platform settings).
proc place_west_pin_column {names y_top} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set offset [expr {12 * $units / 1000}]
  set pitch [expr {48 * $units / 1000}]
  set top [expr {round($y_top * $units)}]
  set y [expr {($top - $offset) / $pitch * $pitch + $offset}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 [expr {double($y) / $units}]] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y - 2 * $pitch}]
  }
}

set west [concat \
  rst_n spine_valid spine_cmd spine_take spine_desc_valid \
  credit_word credit_context stream_ready cfg_reply_valid [bus_ports cfg_reply] \
  [bus_ports spine_desc] [bus_ports spine_data]]
place_west_pin_column $west [expr {$core_top - 0.5}]

# North: the clock at the centre with the test controls beside it, all on
# M5 tracks.
set centre [expr {$die_width / 2}]
proc m5_track {x} {
  return [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
}
set north_pins [list scan_en [expr {$centre - 2.4}] clk $centre test_mode [expr {$centre + 2.4}]]
foreach {name x} $north_pins {
  place_pin -pin_name $name -layer M5 -location [list [m5_track $x] $die_height] -pin_size {0.024 0.240} \
    -force_to_die_boundary
}

# South, one quarter of the egress lanes for each scan chain, the chain's
# input at the quarter's west end and its output at the east end, with the
# handshake at the centre.
set south {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  lappend south "scan_in\[$quarter\]"
  for {set lane [expr {8 * $quarter}]} {$lane < 8 * $quarter + 8} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend south "m_axis_tdata\[[expr {8 * $lane + $bit}]\]"
    }
    lappend south "m_axis_tkeep\[$lane\]"
  }
  lappend south "scan_out\[$quarter\]"
  if {$quarter == 1} {
    lappend south m_axis_tvalid m_axis_tready m_axis_tlast
  }
}
place_pin_row $south south [expr {$core_left + 1}] [expr {$core_right - 1}] M5
check_pins_placed
check_pins_on_track

# rows and taps
# Taps every 25 um in a checkerboard, and one at each end of every row, so
# that the short rows beside the macros have their own.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

check_macro_placement

report_stage floorplan $build/reports/summary.txt 0
save_stage $build/2_floorplan.odb
