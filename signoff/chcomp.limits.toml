# Channel compressor top: limits from the specification.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, twice the estimate of 10,000 cells.
cells = 20000

[limits]
# Static drop share of the top: 2.0% of the 2.5% per rail, each engine takes 0.5%.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1,105.92 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

# APB clock, 100 MHz, asynchronous to clk.
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingest stream from the adjoining channel estimator.
[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Report stream to the fronthaul packer.
[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# APB configuration port on pclk.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# One report every 531 cycles under sustained load (4,250 / 8).
[[goal]]
figure = "bench_report_interval_cycles"
max = 531

# Top outline, 3:2 with the engines two by four, set at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 207500
