# hrw_slice: one header rewrite slice, hardened and placed eight times under hrw_top
kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# slice outline at RTL freeze: 113.076 x 279.720 um, 53% utilization at about 1:2.5
[[goal]]
figure = "die_area_um2"
max = 31630
