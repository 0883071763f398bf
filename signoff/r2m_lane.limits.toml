# Selkirk-R2M lane partition (r2m_lane): the specification's limits.
# The lane's port budgets follow from the top's and are kept in the lane's own configuration.
kind = "block"
kit = "asap7"

# Ceiling on synthesised cells: twice the planned 22,000, since synthesis settings alone move the count by half.
cells = 44000

[limits]
# The lane's share of the 3% static drop per rail; the top holds the other 2%.
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks by mode. clk_mesh is the divided clock at the lane's pin.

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

# Scan shift runs every chain on the clk_ring pin at 100 MHz, with the divider bypassed.
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline fixed at RTL freeze for 58% utilization: 92.016 x 71.28 um (6,558.9 um2).
[[goal]]
figure = "die_area_um2"
max = 6559
