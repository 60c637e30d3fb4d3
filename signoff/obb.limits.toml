# obb: orbit block builder and DMA writer, one flat block in ASAP7

kind = "block"
kit = "asap7"

# planned size 48,000 instances: the ceiling is twice that
cells = 96000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
# 3% of 0.7 V at 1.25 times the peak workload's power, as a share at 1.0 times
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock: 1.0 GHz in operation, 100 MHz scan shift on the same pin
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# link aggregator, west edge
[[timing.port]]
name = ["agg_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# PCIe controller DMA write port and completions, east edge
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# APB4, north edge, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained workload: host data beats per core cycle, at least 64 in 66
[[goal]]
figure = "bench_data_beats_per_cycle"
min = 0.9696

# outline fixed at RTL freeze: 293.76 by 183.6 um, 1.6:1 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53935
