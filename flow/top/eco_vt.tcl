# hrw_top threshold-voltage ECO on the ECO round's routed and extracted
# database: the cells of the last late paths go to SLVT, and those of the
# last hold paths back to RVT where setup allows (flow/common/vt_swaps.tcl),
# first on this session's timing and then on the one-corner sessions'
# (flow/top/hold_corner.tcl), carried forward over the swaps. The swaps are
# only chosen here; flow/top/to_def.tcl writes them into the DEF that the
# finish stage reads. The ECO round's repairs lose margin once routed, and
# a swap moves no wire.
source flow/top/load.tcl
source flow/common/vt_swaps.tcl
source flow/top/corner_slacks.tcl
set ::clock_tree_built 1
load_stage $build/6_3_eco.odb
set_propagated_clock [all_clocks]
skip_lite_crossing_hold
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_3_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set corner_slacks [read_corner_slacks]
set corner_start [session_slacks $corner_slacks]

# A swap notifies the global router, which stops (signal 11) unless an
# incremental route is open.
global_route -start_incremental
set hold_before [sta::worst_slack -corner ff -min]
choose_vt_swaps 10 3 25

# The pins of the one-corner lists, by name
set slice_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == hrw_slice" *] -filter "direction == input"]
set endpoint_pins {}
foreach pin [concat [all_registers -data_pins] $slice_inputs] {
  set name [get_full_name $pin]
  if {[dict exists $corner_slacks $name]} {
    dict set endpoint_pins $name $pin
  }
}

# The swappable cells of the worst path of the given kind to a pin, with
# the flavour that they go to
proc path_swaps {pin delay corner pattern flavour setup_room} {
  set db [ord::get_db]
  set swaps {}
  foreach path_end [sta::find_timing_paths -to $pin -path_delay $delay -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1] {
    foreach path_pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set base [vt_swappable $iterm $pattern]
      if {$base eq ""} continue
      if {$setup_room ne "" && [get_property $path_pin slack_max] < $setup_room} continue
      set master [$db findMaster ${base}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} continue
      dict set swaps [[$iterm getInst] getName] [list [$iterm getInst] $master]
    }
  }
  return $swaps
}

# One-corner rounds: a pin under 10 ps of setup at SS has its late path's
# cells go to SLVT; one under 3 ps of hold at any corner, with its setup
# met, its short path's cells at FF go to RVT where 25 ps of setup remain.
for {set round 1} {$round <= 10} {incr round} {
  set shifted [shifted_corner_slacks $corner_slacks $corner_start]
  set chosen {}
  set late 0
  set short 0
  dict for {name entry} $shifted {
    lassign $entry hold setup
    if {![dict exists $endpoint_pins $name]} continue
    set pin [dict get $endpoint_pins $name]
    if {$setup < 10} {
      incr late
      set chosen [dict merge $chosen [path_swaps $pin max ss R|L SL ""]]
    } elseif {$hold < 3} {
      incr short
      set chosen [dict merge $chosen [path_swaps $pin min ff L|SL R 25]]
    }
  }
  set changed 0
  dict for {name entry} $chosen {
    lassign $entry inst master
    if {[[$inst getMaster] getName] eq [$master getName]} continue
    $inst swapMaster $master
    incr changed
  }
  puts "eco vt: one-corner round $round, $late pins under 10 ps of setup, $short under 3 ps of hold, $changed cells swapped"
  if {!$changed} break
}
# A hold swap slows every path through its cell, and on run 32's routed
# top (a trial on the clock-tree views) the hold rounds took setup from
# -18.0 ps back to -28.3 ps, so a last setup round takes the late paths'
# cells to SLVT again; setup comes first.
choose_vt_swaps 10 -1e9 25

# hold guard
# A swap to SLVT speeds every short path through its cell as well. On run
# 32 the setup rounds swapped cells on the egress-ready inputs of u_slice_5
# and u_slice_1, whose one-corner hold at FF the ECO round had left at -0.8
# and -0.4 ps, and sign-off then read -7.6 ps there. No stage after this one
# repairs hold, so each swapped cell on the short path of a pin whose
# carried-forward hold is under 0 ps, and under what the lists gave it
# before the swaps, gets its master back.
set db [ord::get_db]
set speed {R 0 L 1 SL 2}
for {set round 1} {$round <= 10} {incr round} {
  set shifted [shifted_corner_slacks $corner_slacks $corner_start]
  set lost 0
  set reverted 0
  dict for {name entry} $shifted {
    set hold [lindex $entry 0]
    set listed [lindex [dict get $corner_slacks $name] 0]
    if {$hold >= 0 || $hold >= $listed || ![dict exists $endpoint_pins $name]} continue
    incr lost
    set pin [dict get $endpoint_pins $name]
    foreach corner [dict keys $corners] {
      foreach path_end [sta::find_timing_paths -to $pin -path_delay min -corner $corner \
                          -group_path_count 1 -endpoint_path_count 1] {
        foreach path_pin [[$path_end path] pins] {
          set iterm [sta::sta_to_db_pin $path_pin]
          if {$iterm eq "NULL"} continue
          set inst [$iterm getInst]
          set old [dict get $before [$inst getName]]
          set now [[$inst getMaster] getName]
          if {![regexp {_(R|L|SL)$} $old -> old_flavour] || ![regexp {_(R|L|SL)$} $now -> now_flavour] ||
              [dict get $speed $now_flavour] <= [dict get $speed $old_flavour]} continue
          $inst swapMaster [$db findMaster $old]
          incr reverted
        }
      }
    }
  }
  puts "eco vt: hold guard round $round, $lost pins lost hold to the swaps, $reverted cells back to their master"
  if {!$reverted} break
}
if {$lost} {
  puts "WARNING: $lost pins keep a hold loss from the swaps"
}
set shifted [shifted_corner_slacks $corner_slacks $corner_start]
set low_hold 1e6
set low_setup 1e6
dict for {name entry} $shifted {
  lassign $entry hold setup
  set low_hold [expr {min($low_hold, $hold)}]
  set low_setup [expr {min($low_setup, $setup)}]
}
puts [format "eco vt: one-corner slacks carried forward: hold %.1f ps, setup at SS %.1f ps" $low_hold $low_setup]

set hold_after [sta::worst_slack -corner ff -min]
set setup_after [sta::worst_slack -corner ss -max]
puts [format "eco vt: hold %.1f ps before, %.1f ps after; setup %.1f ps after" $hold_before $hold_after $setup_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  puts [format "WARNING: hold at FF %.1f ps after the swaps, against %.1f ps before" $hold_after $hold_before]
}
write_vt_swaps $before $build/6_3v_swaps.txt
