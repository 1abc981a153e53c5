# soria-mdr: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# compute and fabric clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# converter interface, west
[[timing.port]]
name = ["adc_valid", "adc_data*"]
modes = ["func"]
input_ns = [0.0, 0.35]

# aligned streams, east
[[timing.port]]
name = ["aln_valid", "aln_data*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# results, east
[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.50]

# AHB-Lite and interrupt, north
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5 }

# throughput and latency from the workload run
[[goal]]
figure = "bench_set_cycles"
max = 16384

[[goal]]
figure = "bench_overruns"
max = 0

[[goal]]
figure = "bench_aligned_latency"
max = 7

# outline fixed at RTL freeze: 224.208 x 140.130 um die, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31419
