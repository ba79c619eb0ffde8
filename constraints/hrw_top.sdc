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
