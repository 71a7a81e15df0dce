# Channel compressor engine partition: limits from the specification.
kind = "block"
kit = "asap7"

# Planned size, twice the engine estimate of 29,000 cells.
cells = 58000

[limits]
# Static drop share of the engine: 0.5% of the 2.5% per rail, the top takes 2.0%.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
# SRAM power estimates for static drop, added to every instance.
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

# Core clock, 1,105.92 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Engine period per layer under sustained load, at 2 lanes.
[[goal]]
figure = "bench_layer_cycles"
max = 4250

# Pursuit loop, last read of one pass to first read of the next.
[[goal]]
figure = "bench_loop_cycles"
max = 9

# Engine outline at 53% utilization, set at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 20120
