# hrw_top floorplan: slices, rows, taps, pins and spine stage regions
source flow/top/load.tcl

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design hrw_top
read_wire_settings
read_flow_constraints

# scan flops
source flow/common/scan.tcl
puts "scan flops: [replace_scan_flops scan_en]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hrw_slice"} continue
  $inst getName
}]]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# die
# Slices sit in two rows of four behind a west strip of 20 um, with channels
# of at most 12 um between them, and the die follows from the slice outline.
# The north row is mirrored so that every spine edge faces the central channel.
# Slice x origins stay on the 48 nm M5 pitch, so that their north and south
# pins sit on the top's tracks; the vertical channels then come out a little
# under 12 um.
set west_strip 20.0
set channel 12.0
set east_margin 2.0
set pin_pitch 0.048
set column_pitch [expr {floor(($slice_width + $channel) / $pin_pitch) * $pin_pitch}]
set first_column [expr {ceil($west_strip / $pin_pitch) * $pin_pitch}]
set east_edge [expr {$first_column + 3 * $column_pitch + $slice_width}]
set die_width [expr {ceil(($east_edge + $east_margin) / (4 * $site_width)) * 4 * $site_width}]

# The slice's west-edge pins sit on its own M4 tracks. The south row's origin
# keeps them on the top's M4 tracks, and the mirrored north row is placed where
# they fall on track too.
proc pin_offset {master layer_name pitch} {
  foreach mterm [$master getMTerms] {
    if {![string match spine_* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
        }
      }
    }
  }
  error "no spine pin of hrw_slice on $layer_name"
}
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
set slice_m4 [pin_offset $slice_master M4 $m4_pitch]

set margin 3.84
set south_row_y [expr {(round(3.84 * $dbu) / $m4_pitch * $m4_pitch + ($m4_offset - $slice_m4 + $m4_pitch) % $m4_pitch) / double($dbu)}]
set central_low [expr {$south_row_y + $slice_height}]
set mirror_offset [expr {($m4_offset + $slice_m4) % $m4_pitch}]
set north_top [expr {(round(($central_low + $channel + $slice_height) * $dbu) - $mirror_offset) / $m4_pitch * $m4_pitch + $mirror_offset}]
set north_top [expr {$north_top / double($dbu)}]
set north_row_y [expr {$north_top - $slice_height}]
set central_high $north_row_y
set die_height [expr {ceil(($north_top + $margin) / (2 * $row_height)) * 2 * $row_height}]
puts [format "slice %.3f x %.3f um, die %.3f x %.3f um, central channel %.3f to %.3f um" \
  $slice_width $slice_height $die_width $die_height $central_low $central_high]

# The rows stop one row short of the north and south edges, so that the edge
# rails and their vias lie inside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# slices
foreach name $slices {
  regexp {u_slice_(\d+)} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$first_column + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_row_y] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x $south_row_y] -orientation R0
  }
}

# rows around the slices
cut_rows -halo_width_x 0.5 -halo_width_y 0.54

# pin walls
# Each slice has its spine and configuration pins on its west edge, one
# every two M4 tracks over about 40 um beside the central channel. In the
# west strip, stage 0 and the logic around it stood 0.5 um from the two
# walls of the first column (110 to 126 cells in each um in front of them),
# and trial 28b's detailed route ended with 13 of its 16 markers at those
# walls: wires that found no free track in front of the pins climbed to M7
# over the slice and dropped through its M6 obstruction. The strip's rows
# in front of the first column's walls therefore end wall_gap short of the
# slices, so that M2 to M5 there stay free of cell pins for the wires that
# fan out to the pins.
set wall_gap 2.0
set wall_margin 2.0
set wall_low 1e12
set wall_high -1e12
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] > 0} continue
      set wall_low [expr {min($wall_low, [$box yMin] / double($dbu))}]
      set wall_high [expr {max($wall_high, [$box yMax] / double($dbu))}]
    }
  }
}
if {$wall_low > $wall_high} {
  error "hrw_slice has no pin on its west edge"
}
# south row in R0, north row in MX
set walls [list \
  [list [expr {$south_row_y + $wall_low - $wall_margin}] [expr {$south_row_y + $wall_high + $wall_margin}]] \
  [list [expr {$north_top - $wall_high - $wall_margin}] [expr {$north_top - $wall_low + $wall_margin}]]]
set wall_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {[$box yMin] / double($dbu)}]
  set row_high [expr {[$box yMax] / double($dbu)}]
  set row_east [expr {[$box xMax] / double($dbu)}]
  if {$row_east > $first_column || $row_east < $first_column - 1.0} continue
  set facing 0
  foreach wall $walls {
    lassign $wall low high
    if {$row_high > $low && $row_low < $high} {
      set facing 1
    }
  }
  if {!$facing} continue
  set site [$row getSite]
  set site_width_dbu [$site getWidth]
  set x0 [$box xMin]
  set x1 [expr {int(floor(($first_column - $wall_gap) * $dbu / $site_width_dbu)) * $site_width_dbu}]
  set sites [expr {($x1 - $x0) / $site_width_dbu}]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  incr wall_rows
  if {$sites < 10} continue
  odb::dbRow_create $block ${name}_wall $site $x0 $origin_y $orient HORIZONTAL $sites $site_width_dbu
}
puts [format "pin walls at %.3f to %.3f um of the slice: %d rows of the strip end %.1f um short of the first column" \
  $wall_low $wall_high $wall_rows $wall_gap]

# The central channel keeps its rows along the whole spine: each spine stage
# sits around its column point, and the repeaters of the through spine
# between the stages need rows too.
set stage_reach 30.0
set vertical_channel [expr {$column_pitch - $slice_width}]
set row_spans [list [list 0 $east_edge]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {[$box yMin] / double($dbu)}]
  set row_high [expr {[$box yMax] / double($dbu)}]
  set row_west [expr {[$box xMin] / double($dbu)}]
  set row_east [expr {[$box xMax] / double($dbu)}]
  set in_channel [expr {$row_high > $central_low && $row_low < $central_high}]
  set in_east_margin [expr {$row_west >= $east_edge - 0.6}]
  if {!$in_channel && !$in_east_margin} continue

  set site [$row getSite]
  set site_width_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  if {!$in_channel} continue
  set part 0
  foreach span $row_spans {
    lassign $span low high
    set x0 [expr {max(int(ceil($low * $dbu / $site_width_dbu)) * $site_width_dbu, [$box xMin])}]
    set x1 [expr {min(int(floor($high * $dbu / $site_width_dbu)) * $site_width_dbu, [$box xMax])}]
    set sites [expr {($x1 - $x0) / $site_width_dbu}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_$part $site $x0 $origin_y $orient HORIZONTAL $sites $site_width_dbu
    incr part
  }
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0.5 -halo_width_y 0.54

# Egress and slice scan ports stand at the x of the slice pin that they
# connect to, on the edge beside the slice, so each runs straight across the
# margin through its port buffer.
proc on_track {value offset pitch} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}
set edge_pin_size {0.024 0.4}
foreach name $slices {
  regexp {u_slice_(\d+)} $name -> index
  set edge_y [expr {$index < 4 ? $die_height : 0.0}]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(m_axis_|scan_in|scan_out)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set bterms [$net getBTerms]
    if {![llength $bterms]} continue
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    foreach bterm $bterms {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list [on_track $x 0.012 0.048] $edge_y] \
        -pin_size $edge_pin_size -force_to_die_boundary
    }
  }
}

# West edge ports are spread evenly over a span of the edge, in port order.
proc place_west_pins {names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set i 0
  foreach name $names {
    set y [on_track [expr {$low + ($i + 0.5) * $step}] 0.012 0.048]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
    incr i
  }
}
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# The top's scan chains and test controls face the central channel's mouth,
# and the packet buffer stream is centred on it around them. The top has no
# horizontal layer over the slices (see flow/top/pdn.tcl), so a port beside
# a slice reaches the channel only down the strip: with the test ports 100
# um north of the channel, above the stream, the placer's repeaters of two
# chain ends stood in the vertical channel beside that slice, and the global
# route overflowed 683 times on their runs across it.
set centre [expr {($central_low + $central_high) / 2}]
set test_names [concat [port_names {scan_en test_mode}] [lmap bit {0 1 2 3} {string cat scan_in\[$bit\]}] \
  [lmap bit {0 1 2 3} {string cat scan_out\[$bit\]}]]
place_west_pins $test_names [expr {$centre - 5}] [expr {$centre + 5}]
set stream_names [port_names s_axis_*]
set half [expr {[llength $stream_names] / 2}]
place_west_pins [lrange $stream_names 0 [expr {$half - 1}]] [expr {$centre - 105}] [expr {$centre - 5}]
place_west_pins [lrange $stream_names $half end] [expr {$centre + 5}] [expr {$centre + 105}]

# AXI4-Lite at the southwest corner, with the clock, resets and lite_phase on
# the south edge below the west strip
place_west_pins [port_names s_axil_*] 6 100
set x 2.0
foreach name {clk rst_n lite_rst_n lite_phase} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0] -pin_size $edge_pin_size \
    -force_to_die_boundary
  set x [expr {$x + 3.0}]
}

# Each spine stage of columns 1 to 3 sits in the central channel around its
# column point, so that the through spine stays horizontal and only the wires
# to the slices' spine pins turn into the vertical channel.
# The first column's vertical channel is the west strip itself. A stage 0 in
# the central channel (x 0 to 50 um) sent the wires from its cells east of
# the strip back west through the channel's mouth to the first slices' pins,
# across the through spine there, and the global route overflowed 55 times at
# the mouth (run 15). Stage 0 therefore stands in the strip's east part beside
# those pins, 28 um either side of the channel's centre line, and only the
# through spine enters the channel; the global route then showed no overflow
# (run 16a).
set stage0_width 11.5
set stage0_half_height 28.0
foreach stage {0 1 2 3} {
  set high [expr {$first_column + $stage * $column_pitch}]
  set west [expr {$high - $vertical_channel / 2 - $stage_reach}]
  set east [expr {$high + $stage_reach}]
  set low $central_low
  set top $central_high
  if {$stage == 0} {
    set east [expr {$first_column - $wall_gap}]
    set west [expr {$east - $stage0_width}]
    set low [expr {($central_low + $central_high) / 2 - $stage0_half_height}]
    set top [expr {($central_low + $central_high) / 2 + $stage0_half_height}]
  }
  set region [odb::dbRegion_create $block spine_stage_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int($west * $dbu)}] [expr {int($low * $dbu)}] \
    [expr {int($east * $dbu)}] [expr {int($top * $dbu)}]
  set group [odb::dbGroup_create $region spine_stage_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_spine_stage_$stage/* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "spine stage $stage: $members cells fenced"
}

# Every stage output that leaves its stage drives two slice pins beside it
# and the next stage a column pitch away, along a central channel without
# rows, where a repeater could not stay. Its inverter or buffer is therefore
# sized to drive the whole wire, inside the fence.
set db [ord::get_db]
set resized 0
set unsized {}
foreach inst [$block getInsts] {
  if {![regexp {^u_spine_stage_(\d)/} [$inst getName] -> stage]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set leaves [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {![string match u_spine_stage_$stage/* [[$load getInst] getName]]} {
        set leaves 1
      }
    }
    if {!$leaves} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)x([0-9]+)_ASAP7_75t_(\w+)$} $master -> kind size flavour]} {
      if {$size < 4} {
        $inst swapMaster [$db findMaster ${kind}x4_ASAP7_75t_$flavour]
        incr resized
      }
    } else {
      lappend unsized "[$inst getName] ($master)"
    }
  }
}
puts "spine stage outputs: $resized drivers sized to x4, [llength $unsized] left as they are"
foreach entry $unsized {
  puts "  not sized: $entry"
}

# reports
report_design_area
write_db $build/2_floorplan.odb
