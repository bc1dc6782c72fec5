# Bateleur-RFE decode and demosaic tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 0.4              # 2.4% at peak load (3% at 1.25 times peak), 0.4% of it in the tile

[routing]
top_layer = "M6"               # tile signals on M1 to M6
top_supply_layer = "M6"        # M7 and up belong to the top

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_block_cycles"  # sustained workload: cycles per 64-pixel block
max = 20

[[goal]]
figure = "bench_latency_cycles" # last input beat of a block to its first pixel, no stalls
max = 24
