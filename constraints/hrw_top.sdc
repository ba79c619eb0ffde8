# hrw_top flow constraints (ps, fF)
source constraints/hrw_top_func.sdc

# The flow leaves the scan enable and test mode free, so that their nets get
# port buffers and repair like any other; the sign-off modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]
