kind = "block"
kit = "ihp-sg13g2"
cells = 123000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.6
max_delay_ns = 8.695

[[timing.clock]]
name = "core_clk"
modes = ["func", "func_fresh"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "link_clk"
modes = ["func", "func_fresh"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift", "shift_fresh"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "fe_*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "drv_*"
modes = ["func", "func_fresh"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["link_in_*", "link_out_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func", "func_fresh"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "shift_fresh"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_loop_update_cycles"
min = 128
max = 128

[[goal]]
figure = "bench_phase_to_drive_cycles"
max = 12
