# hrw_top: the top level, with its eight hrw_slice instances as hardened blocks
kind = "block"
kit = "asap7"
cells = 26000

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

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

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m*_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]

[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_broadcast_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_small_frame_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_copies2_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_copies3_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_copies4_beats_per_kcycle"
min = 1000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"
