# Bateleur-RFE front end top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                  # twice the planned 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # 2.4% at peak load (3% at 1.25 times peak), 2.0% of it above the tiles

[routing]
top_layer = "M7"               # top signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the bump grid

[power.macro_mw]
fakeram_256x128 = 2.0          # active halo macro, the specification's estimate
fakeram7_256x32 = 0.8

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
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_block_cycles"  # sustained workload, eight tiles: cycles per 64-pixel block and tile
max = 20
