# hrw_slice timing ECO on the routed database, timed on extracted parasitics
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/eco_checks.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
set ::clock_tree_built 1
# outputs repaired with 15 ps of hold beyond their budget (see the clock tree stage)
set ::flow_output_hold_margin 15
open_stage $build/6_2_detail_route.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)
release_scan_enable_setup
set_routing_limits
set block [ord::get_db_block]

# parasitics extracted in a session of their own
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_2_detail_route.spef
}
report_stage eco_before $reports/summary.txt

# Each cell's master and place before the repair, so that the nets of new,
# resized and moved cells can be rerouted afterwards.
set before {}
set wired_before [wired_net_names]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# long clock branches
# The tree builder hung one register of u_regs.reply_shift on an upper tree
# net whose buffer stood 70 um away, and its clock pin saw 89.7 ps of slew at
# TT against 60 (run 16). Each register whose clock pin lies more than 60 um
# from the buffer that drives it gets a tree buffer of its own beside it, fed
# from that net, before the repair below times the change; it is made after
# the incremental global route starts, so that the router sees the new net.
# At 30 um, 149 clock pins qualified, where sign-off found one over the
# limit (run 16).
set far_clock_pins 0
set reach_limit [expr {60 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set driver [instance_driving [$clock_pin getNet]]
  if {$driver eq "NULL"} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach_limit} continue
  delay_ahead [list $clock_pin] far_clock_[incr far_clock_pins] BUFx12f_ASAP7_75t_SL
  puts "eco: [$inst getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}] um from [[$driver getInst] getName], now on far_clock_$far_clock_pins"
}
puts "eco: $far_clock_pins clock pins given a buffer of their own"

# repair
# slew with 10% to spare, as on the global route
repair_design -slew_margin 10 -cap_margin 10
# Setup and hold keep 30 and 8 ps to spare, for the reroute of the changed
# cells' nets and their neighbours: with none and 5 ps, the repair reached
# +0.06 and the routed slice read -2.4 ps setup and -0.4 ps hold (run 17),
# as +0.04 became -14.7 ps in run 15; with 10 ps of setup each of run 19's
# two rounds reached about +10 ps and read -18.0 and -14.7 ps once routed
# and extracted, on the chain of BUFx2 slew buffers from input_valid's logic
# to a stream queue entry's split gate enables, whose nets are all rerouted.
repair_timing -setup -setup_margin 30 -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
# The resizer does not buffer the nets of the egress output ports: at the
# clock stage it left m_axis_tdata[241] at -11.6 ps with its hold margins
# (run 15), and sign-off read these outputs 8.5 ps worse than the flow's
# extraction (run 9). Each egress output under 15 ps gets a delay cell
# ahead of its port buffer, which adds about 12 ps at FF.
set port_delays 0
foreach port [get_ports -filter "direction == output" m_axis_*] {
  if {[get_property $port slack_min] >= 15} continue
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  set driver [instance_driving $port_net]
  if {$driver eq "NULL" || [llength [$port_net getITerms]] != 1} {
    error "[get_full_name $port] has no port buffer of its own"
  }
  set buffer [$driver getInst]
  set buffer_input [get_pins [$buffer getName]/A]
  set location [lmap value [$buffer getLocation] {
    expr {$value / double([$block getDbUnitsPerMicron])}
  }]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets -of_objects $buffer_input] \
    -load_pins $buffer_input -location $location \
    -buffer_name port_delay_[incr port_delays] -net_name port_delay_net_$port_delays
}
puts "eco: $port_delays delay cells ahead of egress output buffers"
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells
# Only new and resized cells move in legalization; the rest keep their place
# and their routed pins.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Resized and swapped cells need access points of their own (DRT-1231).
pin_access

# The nets of new, resized and moved cells are routed again, and so are
# those of their neighbours within 1 um, whose pin access the new cells may
# have taken (DRT-1231 otherwise).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed [$inst getBBox]
  }
}
set reach [expr {[$block getDbUnitsPerMicron]}]
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach other $changed {
    if {[$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax] &&
        [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax]} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells changed"
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# route
detailed_route -or_seed 42 -droute_end_iter 64 -verbose 1 -output_drc $reports/eco_drc.rpt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
check_wires_kept $wired_before
check_antennas -report_file $reports/eco_antennas.txt
global_connect
check_supply_connections

save_stage $build/6_3_eco.odb
