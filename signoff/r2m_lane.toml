include = "signoff/r2m_lane.limits.toml"
design = "designs/r2m_lane.json"

# clk_mesh is gated from clk_ring at the top's clock root, so their edges align
related_clocks = [["clk_ring", "clk_mesh"]]

[files]
synth = "build/lane/synth/r2m_lane.v"
odb = "build/lane/final/r2m_lane.odb"
gds = "build/lane/final/r2m_lane.gds"

[[mode]]
name = "func_r2"
sdc = ["constraints/r2m_lane_func_r2.sdc"]

[[mode]]
name = "func_r4"
sdc = ["constraints/r2m_lane_func_r4.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/r2m_lane_scan_shift.sdc"]

# Lane port budgets, derived from the top's in the timing document
[[timing.port]]
name = ["ring_*"]
modes = ["func_r2", "func_r4"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["cfg_*", "rst_ring_n"]
modes = ["func_r2", "func_r4"]
input_ns = [0.0, 0.7]

# The top's credit flop gives at least its clock-to-output at FF
[[timing.port]]
name = ["eject_credit"]
modes = ["func_r2", "func_r4"]
input_ns = [0.015, 0.7]

[[timing.port]]
name = ["eject_valid", "eject_word", "inject_ready"]
modes = ["func_r2", "func_r4"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["inject_valid", "inject_word", "rst_mesh_n"]
modes = ["func_r2"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["inject_valid", "inject_word", "rst_mesh_n"]
modes = ["func_r4"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_*"]
modes = ["func_r2", "func_r4"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ring_*", "cfg_*", "rst_*", "scan_*", "inject_*", "eject_valid", "eject_word"]
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["eject_credit"]
modes = ["scan_shift"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["inject_word[248]"]
reason = "flit 0 is always present in a sent word, so its valid bit carries no information for the lane"
