# Limits of the replication partition
kind = "block"
kit = "asap7"
cells = 142000

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# Outline fixed at RTL freeze: 383.616 x 54.0 um, 51% base utilization
[[goal]]
figure = "die_area_um2"
max = 20716
