# Limits of the top level
kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["egress*_credit*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "interrupt"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_round_latency_cycles"
max = 15

[[goal]]
figure = "bench_copy_rate"
min = 0.95

[[goal]]
figure = "bench_notification_rate"
min = 0.95

# Die fixed at RTL freeze: 411.264 x 389.34 um, from the partition outlines
[[goal]]
figure = "die_area_um2"
max = 160122
