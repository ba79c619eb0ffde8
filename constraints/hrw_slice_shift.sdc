# hrw_slice scan shift mode at 100 MHz

create_clock -name scan_clk -period 10000 [get_ports clk]

# Shift holds scan_en and test_mode high: the scan flops take SI and every
# clock gate passes each edge.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/hrw_slice.sdc
