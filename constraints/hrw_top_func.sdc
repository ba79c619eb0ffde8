# hrw_top functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 943 [get_ports clk]

# The divider's clock gate passes one high phase of core_clk in two, so
# lite_clk is created on the gate's output with edges 1, 2 and 5 of core_clk
# (1,886 ps period, rising with core_clk). It cannot go on the toggle
# register's output, which is only the gate's enable.
set divider_gate [get_full_name [get_cells -filter "ref_name =~ ICG*" u_clock_div*]]
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} [get_pins $divider_gate/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift and test mode are off; the shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# packet buffer stream, west edge
set_input_delay {*}$core_outside -max 425 [get_ports s_axis_t* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_t* -filter "direction == input"]
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# egress streams, north and south edges
set egress_inputs [get_ports m*_axis_tready]
set egress_outputs [get_ports m*_axis_t* -filter "direction == output"]
set_input_delay {*}$core_outside -max 470 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 470 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AXI4-Lite, southwest corner
set_input_delay {*}$lite_outside -max 1040 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$lite_outside -min 0 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$lite_outside -max 1040 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$lite_outside -min 0 [get_ports s_axil_* -filter "direction == output"]

# The AXI4-Lite master sits at the same corner and gets the same share of its
# cycle as on the AXI4-Lite outputs (1,040 of 1,886 ps), here of one core cycle.
set_output_delay {*}$core_outside -max 520 [get_ports lite_phase]
set_output_delay {*}$core_outside -min 0 [get_ports lite_phase]

# Scan chains carry no data in this mode. A slice's chain ports keep 300 ps
# of the cycle for its own side, as its other test ports do, so the top's
# scan ports get 200 ps outside and about 100 ps of margin wire and buffer.
set_input_delay {*}$core_outside -max 200 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 200 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Both resets are asynchronous inputs into two-stage synchronisers. Their
# edge must reach the first stage within one core cycle, and the
# synchroniser makes hold meaningless.
set reset_ports [get_ports {rst_n lite_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports 943
set_false_path -hold -from $reset_ports
