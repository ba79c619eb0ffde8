# hrw_top placement of the top's own cells
source flow/top/load.tcl
load_stage $build/3_pdn.odb

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7

# port buffers, so that every switching port has a driver or load of its own
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag

# timing-driven global placement; the spine stages keep to their fences
# Outside the stage fences the central channel is for the spine's wires, the
# clock trunk and repeaters. In run 12 the placer filled it with ingress
# logic (about 1,700 cells between the first two stages), whose local wires
# crowded the channel's tracks. Soft blockages there made the placer diverge
# (GPL-0305: it counts them into every fence's area), so during global
# placement the channel's rows are cut back to the fences, and restored
# before repair and legalization, where buffers may use them.
# The rows beside the slices are cut back to the west strip in the same way.
# In the vertical channels between the columns the placer put logic of the
# ingress (the word credits of u_slice_1) whose nets to the strip ran across
# a slice at one height, where the top has no horizontal layer, and the
# global router overflowed on them rather than detour through the central
# channel.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slice_spans {}
set strip_east 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hrw_slice"} continue
  set box [$inst getBBox]
  lappend slice_spans [list [$box yMin] [$box yMax]]
  set strip_east [expr {min($strip_east, [$box xMin])}]
}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside {}
  set cut 0
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {$centre > $y0 && $centre < $y1} {
      lappend inside [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
      set cut 1
    }
  }
  foreach span $slice_spans {
    lassign $span y0 y1
    if {$centre > $y0 && $centre < $y1} {
      if {[$box xMin] < $strip_east} {
        lappend inside [list [$box xMin] [expr {min($strip_east, [$box xMax])}]]
      }
      set cut 1
    }
  }
  if {!$cut} continue
  set site [$row getSite]
  lappend channel_rows [list [$row getName] $site {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set name [$row getName]
  odb::dbRow_destroy $row
  set part 0
  foreach span $inside {
    lassign $span low high
    set x0 [expr {int(ceil(double($low) / $spacing)) * $spacing}]
    set sites [expr {($high - $x0) / $spacing}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_fence_$part $site $x0 $origin_y $orient HORIZONTAL $sites $spacing
    incr part
  }
}
puts "central channel and columns: [llength $channel_rows] rows cut back to the stage fences and the west strip for global placement"
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
foreach row [$block getRows] {
  if {[string match *_fence_* [$row getName]]} {
    odb::dbRow_destroy $row
  }
}
foreach entry $channel_rows {
  lassign $entry name site x y orient sites spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# The scan path is ordered on legal positions. After global placement a flop
# may still stand off the rows, over a slice: in trial 28c one was ordered
# among the central channel's flops and then legalized 245 um north into
# the west strip, and its links to the channel crossed slice 0, where the
# top has no horizontal layer, so the global route overflowed on them. The
# cells are legalized once to read the flops' places, and then put back
# where global placement left them: kept legalized, the final legalization
# after repair could not place a cell of spine stage 2 (DPL-0017).
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lappend placed [list $inst {*}[$inst getLocation] [$inst getOrient]]
}
detailed_placement
set scan_places {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set scan_places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach entry $placed {
  lassign $entry inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan chains
# The top's own four chains, stitched by location and then along one path
# through the top's flops, so that no chain runs back and forth along the
# central channel (see flow/top/scan_path.tcl). The crossing check would
# take a chain that ends on a synchroniser's first stage for an unsynchronised
# path, so such an end stops the flow.
source flow/common/scan.tcl
source flow/top/scan_path.tcl
stitch_scan_chains 4 BUFx2_ASAP7_75t_$primary_tag
set lengths [restitch_top_scan_chains 4 $scan_places]
foreach chain {0 1 2 3} {
  set buffer [[ord::get_db_block] findInst scan_out_buffer_$chain]
  set last [net_driver [[$buffer findITerm A] getNet]]
  if {[string match *first_stage* [$last getName]]} {
    error "scan chain $chain ends on [$last getName]"
  }
}
set handle [open $reports/scan_chains.txt w]
puts $handle "chains 4, lengths $lengths, stitched along one path through the top (south bands, central channel out and back, north bands)"
close $handle

# electrical repair, then setup repair at the slow corner
# The clock input is left to the tree builder, not buffered as a long wire.
estimate_parasitics -placement
set_dont_touch [get_nets clk]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_gate_cloning -max_passes 20
unset_dont_touch [get_nets clk]

join_stage_fences

# legal placement
# The cells keep 2 um off the slices' pin walls here (flow/top/walls.tcl).
# Without that, 4 to 75 cells, mostly repair buffers, stood within 2 um in
# front of the walls of columns 1 to 3 (trial 33f), and run 32's ECO round
# left its 18 router markers at one of those walls. Cutting the rows there
# instead overflowed the global route at the first vertical channel's wall
# (trials 29 and 33e).
source flow/top/walls.tcl
set wall_blockages [walls_keep_out]
detailed_placement
walls_release $wall_blockages
optimize_mirroring
check_placement -verbose
check_top_scan_links 150

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build/4_place.odb
