# hrw_slice functional mode

# Scan is off in functional mode: the scan flops take D and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/hrw_slice.sdc
