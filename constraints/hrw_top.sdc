# hrw_top flow constraints (ps, fF)
source constraints/hrw_top_func.sdc

# The flow leaves the scan enable and test mode free, so that their nets get
# port buffers and repair like any other; the sign-off modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]

# Shift mode times the resets from the tester, hold included, against the
# same clock tree. The flow has only this mode, so it takes the resets' hold
# from there; in func their hold stays false and the extra delay is harmless.
unset_path_exceptions -hold -from $reset_ports
set_input_delay {*}$core_outside -min 0 $reset_ports

# Flat timing of both levels counts the stream inputs' budget from the mean
# arrival over the slices' registers too, which at FF comes about 85 ps
# before the clock at the top's own registers and clock gates (run 28: a
# slice register at 481.7 ps, the ingress's input clock gates at 565.2 ps),
# and it read hold at -18.0 ps at FF on the stream inputs, where sign-off,
# which sees only the top's registers through the slices' views, read
# +2.6 ps. The flow repairs those inputs' hold against data 30 ps earlier.
set_input_delay {*}$core_outside -min -30 [get_ports s_axis_t* -filter "direction == input"]
