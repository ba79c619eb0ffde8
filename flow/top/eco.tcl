# hrw_top timing ECO on the routed database, timed on extracted parasitics
source flow/top/load.tcl
source flow/common/clock.tcl
source flow/common/eco_checks.tcl
source flow/top/clock_balance.tcl
source flow/top/walls.tcl
source flow/top/corner_slacks.tcl
# The constraints are read with the tree built, so that the port delays
# count from the registers' mean clock arrival and not from the ideal clock.
set ::clock_tree_built 1
# The routed database is read as it stands, with the global route's guides
# of every net, so that the detailed router keeps the wires of the nets that
# the ECO leaves alone. Read through its DEF, which carries no guides, the
# router dropped the wires of 17,915 untouched nets (run 18). (The DEF had
# been taken because the database's instance name table failed pin access in
# run 13, DRT-0297; run 18's routed database finds all of its 46,968
# instances by name.)
load_stage $build/6_2_detail_route.odb
set flow_threads [thread_count]
set_propagated_clock [all_clocks]
skip_lite_crossing_hold
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
close_slices_m6
set block [ord::get_db_block]

# parasitics extracted in a session of their own
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_2_detail_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.txt

# The one-corner sessions' slacks of the same database, and this session's
# own of the same pins, so that the hold repair below works on sign-off's
# one-corner hold (see shifted_corner_slacks).
set corner_slacks [read_corner_slacks]
set corner_start [session_slacks $corner_slacks]
set corner_short 0
dict for {name entry} $corner_slacks {
  if {[lindex $entry 0] < 0} {
    incr corner_short
  }
}
puts "one-corner timing: [dict size $corner_slacks] pins listed, $corner_short under 0 ps of hold"

# Each cell's master and place before the repair, so that the nets of new,
# resized and moved cells can be rerouted afterwards.
set before {}
set wired_before [wired_net_names]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# taps
# The global route's parasitics read the wide trunk about 90 ps slow, so the
# taps are balanced again here on the extracted wires: a late tap loses
# delay buffers of its chain, an early one gains them.
global_route -start_incremental -allow_congestion -congestion_iterations 5
set rebalanced [rebalance_taps eco]

# repair
# Slew, capacitance and setup by the resizer; with eight threads the timer
# crashed in its arrival search (signal 11 in Search::arrivalsChanged) on the
# first repair after a clock edit (run 13), so the repairs run on one thread
# and the router on the stage's threads. Hold by chains of delay cells made in the
# database (see delay_hold_endpoints), since the resizer's hold repair
# stalled in this kind of session (run 16a): endpoints under 10 ps get one
# HB1xp67 for each 12 ps short, as far as their setup slack allows at 40 ps
# a cell with 20 ps kept, on the one-corner hold and setup.
set_thread_count 1
hold_trunk 1
# The repair reads the wires as routed, and the round then routes many nets
# again. On run 32 one net that it had left at most 10% under the 320 ps
# limit (288 ps) came back from the reroute at 336.9 ps, 17% over that, so
# slew keeps a 25% margin here.
repair_design -slew_margin 25 -cap_margin 10
# Setup keeps 30 ps to spare for the reroute of the changed nets: with 5 ps
# the repair reached +5.1 ps and the routed top read -21.2 ps (run 20).
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_gate_cloning
hold_trunk 0
# The chains are sized on 12 ps of hold and 40 ps of setup a cell, at most
# six a pass. On run 32 that left the egress-ready inputs of u_slice_5 and
# u_slice_1 at -0.8 and -0.4 ps of one-corner hold at FF with 218 ps of
# setup to spare, so further passes, each on the slacks carried forward
# over the cells before it, lengthen the chains that are still short.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![delay_hold_endpoints 10 12 20 40 HB1xp67_ASAP7_75t_R [shifted_corner_slacks $corner_slacks $corner_start]]} break
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
join_stage_fences
# Only new and resized cells move in legalization, and not in front of the
# slices' pin walls (flow/top/walls.tcl); the rest keep their place and their
# routed pins.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend held $inst
  }
}
legalize_off_walls $held

# Resized and swapped cells need access points of their own (DRT-1231).
set_thread_count $flow_threads
pin_access

# The nets of new, resized and moved cells are routed again, and so are
# those of the cells that abut them, whose pin access the new cells may have
# taken (DRT-1231 otherwise). A neighbour's clock net keeps its wires, so
# that the skew that the hold repair pads stays as it was timed.
# At a slice's pin walls, 329 pins on every second M4 track, the spine's
# nets find their access only when they are routed together, as in the
# detailed route: a few of them routed again among neighbours that keep
# their wires lose it and climb over the slice. So every signal net of a
# slice that has any net routed again is routed again too.
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed [$inst getBBox]
    dict set changed_names $name 1
  }
}
set reach 0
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
  set own [dict exists $changed_names [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {!$own && [$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] $net
  }
}
foreach name $rebalanced {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set touched $name $net
  }
}
set wall_slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hrw_slice"} continue
  set slice_nets {}
  set hit 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} continue
    lappend slice_nets $net
    if {[dict exists $touched [$net getName]]} {
      set hit 1
    }
  }
  if {!$hit} continue
  incr wall_slices
  foreach net $slice_nets {
    dict set touched [$net getName] $net
  }
}
puts "eco: every signal net of $wall_slices slices routed again"
puts "eco: [llength $changed] cells changed"
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/eco_congestion.rpt

# route
# bounded at 40 rounds, as the detailed route
detailed_route -or_seed 42 -droute_end_iter 40 -verbose 1 -output_drc $reports/eco_drc.rpt
# Every net that had wires before the ECO has them after it, or the stage
# fails; open nets are written down for sign-off's routing check to judge.
check_wires_kept $wired_before
if {![design_is_routed]} {
  puts "WARNING: unrouted nets remain after the ECO"
}
check_antennas -report_file $reports/eco_antennas.txt
global_connect
write_db $build/6_3_eco.odb
