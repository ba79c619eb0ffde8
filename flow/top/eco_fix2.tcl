# hrw_top final ECO, second pass, on the first pass's database
# (flow/top/eco_fix.tcl): the markers that the first pass's router left
# against held nets, which it saw as obstructions, are routed again with
# those nets unheld, every other net still held.
#
# Run 25b's first pass ended with 15 markers, each against an obstruction;
# sign-off found one of their places real (an M2 spacing and end-of-line
# spacings between _14563_ and net5971 at x 7.5 um, y 188.9 um in the west
# strip), the router having had no way to move the held net. The others
# were corners and line ends inside a held net's own overlapping boxes.
source flow/top/load.tcl
source flow/common/eco_checks.tcl
source flow/common/eco_route.tcl

set markers_file $::env(TOP_ECO_FIX_MARKERS)
read_db $build/6_3c_fix.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7
set units [$block getDbUnitsPerMicron]

# the markers' boxes and signal nets
if {![file exists $markers_file]} {
  error "no marker report $markers_file"
}
set handle [open $markers_file]
set text [read $handle]
close $handle
set markers [regexp -all {violation type:} $text]
set boxes {}
set named {}
foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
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
      dict set named $name $net
    }
  }
}
if {[llength $boxes] != $markers} {
  error "[llength $boxes] of $markers markers read from $markers_file"
}
# the held nets at them: low wires within 0.05 um of a marker
set bins [file_boxes $boxes [expr {$units / 20}] [expr {5 * $units}]]
set near 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $named [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[wire_over_boxes [wire_shapes [$net getWire]] $bins]} {
    dict set named [$net getName] $net
    incr near
  }
}
puts "eco fix 2: $markers markers, [expr {[dict size $named] - $near}] marker nets and $near nets at them"

if {[dict size $named] > 0} {
  set wired_before [wired_net_names]
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  clear_access_points
  set held [hold_routed_nets $named {} $build/6_3d_patches.def]
  detailed_route -or_seed 42 -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_fix2_drc.rpt
  release_held_nets $held
  check_wires_kept $wired_before
  if {![design_is_routed]} {
    error "unrouted nets remain after the final ECO's second pass"
  }
  check_antennas -report_file $reports/eco_fix2_antennas.txt
  global_connect
}
write_db $build/6_3d_fix.odb
