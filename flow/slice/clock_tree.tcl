# hrw_slice clock tree, then setup and hold repair on the propagated clock
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/scan_order.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
open_stage $build/4_place.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)
set_routing_limits
set block [ord::get_db_block]

# tree
# SLVT BUFx12f buffers keep the insertion near the 280 ps that the slice's
# share of the clock budget allows; the SRAMs join the tree afterwards.
set sram_clocks [detach_macro_clock_pins clk]
repair_clock_inverters
set tree_buffer BUFx12f_ASAP7_75t_SL
# Leaves of at most 10 sinks within 20 um: with the builder's default
# clusters, 16 flop clock pins on the gated context clocks of u_copy_sched
# saw 63.3 ps of slew at TT against 60 (run 9).
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none
hang_macro_clock_pins $sram_clocks clk
# Leaves are clustered within 20 um, yet one of u_regs.reply_shift saw 84.1
# ps of clock slew at TT against 60 (run 15), and 40 leaves spanned over
# 40 um of half-perimeter, up to 88 um.
split_long_leaves 40
detailed_placement

# scan chains along the clock leaves
set lengths [restitch_scan_chains_by_clock 4]
set handle [open $reports/scan_chains.txt w]
puts $handle "chains [llength $lengths], lengths $lengths, stitched by clock leaf"
close $handle

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree is marked as built.
# Outputs are repaired with 15 ps of hold beyond their budget: with 5 ps, the
# egress outputs read +6.0 ps in the flow and -2.5 ps at sign-off (run 9).
set ::clock_tree_built 1
set ::flow_output_hold_margin 15
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_insertion $reports/clock_tree_insertion.txt
report_stage clock_tree_built $reports/summary.txt

# useful skew at the clock gates
# The builder delays the ungated register tree to balance it against the
# clock gates' branches, so a gate's registers can be clocked well before
# the ungated registers that feed them: those of u_merge.u_rotate_gate came
# 70 ps before the u_merge.order_stream registers ahead of them, and 40 of
# them missed setup by 14.7 ps at sign-off, while the paths that they launch
# had 367 ps to spare (run 15). A gate whose registers' inputs have under 20
# ps of setup slack, and whose outputs have at least 40 ps more, gets tree
# buffers ahead of its clock pin, about 16 ps each at SS: enough for half of
# the difference, counted up to 200 ps, so at most six. With at most three
# (48 ps) the rotate registers still read -34.3 ps after routing (run 16).
# Hold repair below takes up what this costs the short paths into those
# registers.
proc gate_registers {} {
  set groups {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set net [[sta::sta_to_db_pin [get_pins -of_objects $cell -filter "name == CLK"]] getNet]
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [instance_driving $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$gate ne ""} {
      dict lappend groups $gate $cell
    }
  }
  return $groups
}
proc worst_pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
report_worst_slack -max -digits 1
set gate_delays 0
dict for {gate cells} [gate_registers] {
  set inbound [worst_pin_slack [get_pins -of_objects $cells -filter "name == D"]]
  set outbound [worst_pin_slack [get_pins -of_objects $cells -filter "direction == output"]]
  if {$inbound >= 20 || $outbound - $inbound < 40} continue
  set count [expr {min(6, int((min($outbound, 200.0) - $inbound) / 2 / 16.0))}]
  if {$count < 1} continue
  set root [list [[$block findInst $gate] findITerm CLK]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [delay_ahead $root gate_delay_[incr gate_delays] $tree_buffer]
    set root [list [$buffer findITerm A]]
  }
  puts [format "useful skew: %s, %d registers, setup slack %.1f ps in and %.1f ps out, %d buffers ahead" \
    $gate [llength $cells] $inbound $outbound $count]
}
puts "useful skew: $gate_delays buffers ahead of clock gates"
if {$gate_delays} {
  detailed_placement
  read_sdc $::env(SLICE_SDC)
  estimate_parasitics -placement
  report_clock_insertion $reports/clock_tree_insertion_skewed.txt
}

# repair
# Hold is repaired at the fast corner with 10 ps to spare, because hold
# inside the slice reads 4 to 6 ps worse in flat timing across the levels.
# The kit's delay cells (HB*xp67) are freed for hold alone.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_connections

# reports
estimate_parasitics -placement
report_clock_insertion $reports/clock_tree_insertion.txt
report_stage clock_tree $reports/summary.txt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/clock_tree_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/clock_tree_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_electrical.txt

save_stage $build/5_clock_tree.odb
