# ============================================================================
# final_goals.toml : bench goals of the final drop
# ============================================================================

# Under saturation of both classes the priority class takes seven grants
# in eight, within 2 %.
[[goal]]
figure = "bench_final_class_ratio"
min    = 6.86
max    = 7.14

[[goal]]
figure = "bench_round_latency_cycles"
max    = 15

[[goal]]
figure = "bench_copy_rate"
min    = 0.95

[[goal]]
figure = "bench_notification_rate"
min    = 0.95
