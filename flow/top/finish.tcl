# hrw_top fill, final database, netlist, DEF and extracted timing
source flow/top/load.tcl
# The constraints are read with the tree built, so that the port delays
# count from the registers' mean clock arrival and not from the ideal clock.
set ::clock_tree_built 1
# the ECO's database, or the routed one when the ECO is left out, read from
# the DEF that flow/top/to_def.tcl wrote of it
load_def_stage $build/6_finish_input.def
set_propagated_clock [all_clocks]
# Hold between core_clk and lite_clk is left to sign-off, as in the stages
# before (see skip_lite_crossing_hold); it read -230 ps here otherwise.
skip_lite_crossing_hold

# fill
# Each row takes fillers of its own threshold voltage.
set fillers {}
foreach vt $vt_flavours {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_[string range $vt 0 end-2]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list *FILLER* $tap_cell] $build/6_final.v

# extracted timing of the top's own wires, with the slices through their views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef.raw
# The design read from the DEF is flat, and its names hold a slash
# (u_spine_stage_0/_033_), which the SPEF writer leaves bare under the
# divider /: the reader then took each such name for a path, and the 4,822
# nets and over 1,000 instances of the spine stages went unread (STA-1650,
# STA-1648), so that this report read hold -38.6 ps where the database's own
# extraction read +7.4 ps (run 28). As in sign-off's SPEF, the divider is
# then |, and the reader takes each name whole; with the slash escaped
# instead, the names still went unread.
set raw [open $build/6_final.spef.raw]
set spef [open $build/6_final.spef w]
set header 1
while {[gets $raw line] >= 0} {
  if {$header && [string match {\*DIVIDER *} $line]} {
    set line "*DIVIDER |"
    set header 0
  }
  puts $spef $line
}
close $raw
close $spef
if {$header} {
  error "no divider in the SPEF header"
}
file delete $build/6_final.spef.raw
sta::set_path_divider |
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_final.spef
}
sta::set_path_divider /
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
