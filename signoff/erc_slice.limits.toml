kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# the tag and sketch memories share one master, so the tag figure stands for all twelve
[power.macro_mw]
fakeram7_256x256 = 12.0
fakeregfile_128x64 = 3.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# north edge, each budget on both directions of its interface
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "resp_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the workload run
[[goal]]
figure = "bench_hit_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# outline fixed at rtl freeze: 400.032 x 173.880 um, 52% starting utilization at 2.3:1
[[goal]]
figure = "die_area_um2"
min = 69500
max = 69600
