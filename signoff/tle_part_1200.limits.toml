# Carline-TLE partition at the 1.2 GHz speed grade: the same limits and goals as at 1.06 GHz, with the core clock at 0.833 ns

kind = "block"
kit = "asap7"
# twice the planned 18,000 cells at QUEUE_DEPTH 32, so that synthesis settings alone cannot fail the size check
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's full-rate macro estimates at 1.06 GHz, scaled by the clock ratio 0.943 / 0.833
macro_mw.fakeram7_128x64 = 2.27
macro_mw.fakeram_256x64 = 3.4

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

# six 128x64 and two 256x64 macros
[[goal]]
figure = "macro_area_um2"
min = 3571.0

# outline frozen at RTL freeze: 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 14050.0
max = 14075.0
