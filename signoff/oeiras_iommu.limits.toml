# oeiras_iommu: limits from the partition hand-off sheet
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 4.0       # IOTLB tag and data SRAM, full activity (assumed)
macro_mw.fakeram7_64x256 = 5.0      # context and walk-cache SRAM, full activity (assumed)

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Any other clock in functional mode
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Root-port request and response ports (adjacent controllers)
[[timing.port]]
name = ["rp*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Fabric walk port (mesh stop across a channel)
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

# AXI4-Lite and the error interrupt, against axi_clk
[[timing.port]]
name = ["axi_*", "err_irq"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Any other port in functional mode (scan, test and reset pins)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and hit latency, from the bench's workload run
[[goal]]
figure = "bench_hits_per_kcycle"
min = 2000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 54% starting utilization at 5:1 gives a core
# of 505.17 x 100.98 um and a die of 509.495 x 105.355 um (53,677.8 um2).
[[goal]]
figure = "die_area_um2"
max = 53680
