# hrw_slice constraints, in ps and fF

# clock
# A mode file may create its own clock on clk first; the flow uses core_clk.
if {[llength [all_clocks]] == 0} {
  create_clock -name core_clk -period 943 [get_ports clk]
}
set clock [get_name [lindex [all_clocks] 0]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry 10% instead of 5%.
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port groups
set spine_inputs [get_ports {spine_* rst_n}]
set return_outputs [get_ports {credit_word credit_context stream_ready cfg_reply*}]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast}]
set egress_ready [get_ports m_axis_tready]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

# drivers and loads
# Every port is driven by a top buffer and sees a top buffer and about 50 um of wire.
# The slice's timing views are written with ::timing_model set and no driver on
# clk, because write_timing_model would add that driver's delay to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
# Every input keeps at least 20 ps and every output -60 ps as its minimum, so
# that the slice repairs its own hold against the fastest top register and a
# capturing register clocked up to 50 ps after the mean.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set input_minimum 20
set output_minimum -60
# The flow may ask for more hold on the outputs than the budget, in ps
# (::flow_output_hold_margin): sign-off's extraction read the egress outputs
# 8.5 ps faster than the flow's (run 9). Sign-off and the views leave it unset.
if {[info exists ::flow_output_hold_margin]} {
  set output_minimum [expr {$output_minimum - $::flow_output_hold_margin}]
}

# spine and return, to the stage register west of the slice
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min $input_minimum $spine_inputs
set_output_delay {*}$outside -max 300 $return_outputs
set_output_delay {*}$outside -min $output_minimum $return_outputs

# egress, to a top port
set_output_delay {*}$outside -max 570 $egress_outputs
set_output_delay {*}$outside -min $output_minimum $egress_outputs
set_input_delay {*}$outside -max 570 $egress_ready
set_input_delay {*}$outside -min $input_minimum $egress_ready

# test, from the top's test ports
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min $input_minimum $test_inputs
set_output_delay {*}$outside -max 300 $test_outputs
set_output_delay {*}$outside -min $output_minimum $test_outputs
