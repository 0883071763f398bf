# Selkirk-R2M top level (r2m_top): the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling on synthesised cells at this level (the lanes are counted at their own level):
# twice the 28,368 cells of the first synthesis, which corrects the planned 17,000.
cells = 56736

[limits]
# The top's share of the 3% static drop per rail; each lane holds the other 1%.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM is taken at 3 mW for power and IR drop (added to what its Liberty states).
macro_mw.fakeram7_64x256 = 3.0

# Clocks by mode

[[timing.clock]]
name = ["clk_ring"]
modes = ["func_r2", "func_r4"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mesh"]
modes = ["func_r2"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_mesh"]
modes = ["func_r4"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["pclk"]
modes = ["func_r2", "func_r4"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift runs every chain on the clk_ring pin at 100 MHz, with the divider bypassed.
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets by interface and mode

# North: ring slots and the divider-sync pulse
[[timing.port]]
name = ["ring*", "div_sync"]
modes = ["func_r2", "func_r4"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# South: mesh ports, against clk_mesh
[[timing.port]]
name = ["mesh*"]
modes = ["func_r2", "func_r4"]
input_pct = [0, 40]
output_pct = [0, 40]

# West: APB
[[timing.port]]
name = ["apb_*"]
modes = ["func_r2", "func_r4"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# West: scan ports where a functional mode times them
[[timing.port]]
name = ["scan_*"]
modes = ["func_r2", "func_r4"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Rates and latencies that the top-level testbench prints as FIGURE lines

[[goal]]
figure = "bench_lane_burst_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_mesh_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_ring_pass_cycles"
max = 3

[[goal]]
figure = "bench_max_credit_return_cycles"
max = 3

# Outline fixed at RTL freeze, 6:1 around eight lanes and the SRAM row: 861.408 x 143.64 um (123,732.6 um2).
[[goal]]
figure = "die_area_um2"
max = 123733
