# Carline-TLE top level at the 1.2 GHz speed grade: the same limits and goals as at 1.06 GHz, with the core clock at 0.833 ns

kind = "block"
kit = "asap7"
# twice the planned 17,000 cells, so that synthesis settings alone cannot fail the size check
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's full-rate macro estimates at 1.06 GHz, scaled by the clock ratio 0.943 / 0.833
macro_mw.fakeregfile_64x64 = 2.27

# core clock, 1.2 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# tree-load ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# request port, router adjacent
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# response port, router one tile away
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# ring ports
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# remaining ports in each mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rates and latency from the testbench
[[goal]]
figure = "bench_uniform_per_cycle"
min = 6.0

[[goal]]
figure = "bench_repeat_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 24

# outline frozen at RTL freeze: four partitions, the arm and the channel
[[goal]]
figure = "die_area_um2"
min = 70400.0
max = 70600.0
