kind = "block"
kit = "asap7"
cells = 49000   # the same RTL as l2_slice: synthesis may hold 1.5 times this, twice the corrected plan of 37,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the macro estimates of the 1.06 GHz grade, scaled by the clock frequency (943 / 870) and rounded up
[power]
macro_mw.fakeram7_256x256 = 5.42
macro_mw.fakeram7_2048x39 = 3.26
macro_mw.fakeram7_64x256 = 3.26
macro_mw.fakeregfile_64x64 = 1.09

# clocks by mode: the 1.15 GHz grade, with the control clock still the core clock divided by two
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.740
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets by interface and mode: each keeps its share of the period of the 1.06 GHz grade
[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.868]
output_ns = [0.0, 0.868]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# 32 bytes a cycle at 0.870 ns is 36.78 GB/s
[[goal]]
figure = "bench_hit_gbps"
min = 36.7

[[goal]]
figure = "bench_max_read_hit_cycles"
max = 7

# the same die and outline as the 1.06 GHz grade
[[goal]]
figure = "die_area_um2"
max = 87000
