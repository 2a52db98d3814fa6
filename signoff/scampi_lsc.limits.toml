# Scampi-LSC, flat block: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clock by mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# interfaces in functional mode; each ready takes its interface's budget
[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["launch_*", "retire_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# clock, reset and test ports, and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# sustained issue rate and compaction latency, from the testbench
[[goal]]
figure = "bench_rays_per_kcycle"
min = 4000

[[goal]]
figure = "bench_max_compaction_latency"
max = 6

# frozen outline: 412.02 x 206.01 um, which the frozen netlist gives at 46% utilization
[[goal]]
figure = "die_area_um2"
max = 84881
