include = "signoff/r2m_top.limits.toml"
design = "designs/r2m_top.json"

[files]
synth = "build/top/synth/r2m_top.v"
odb = "build/top/final/r2m_top.odb"
gds = "build/top/final/r2m_top.gds"

[[macro]]
name = "r2m_lane"
lef = "build/lane/abstract/r2m_lane.lef"
lib = { slow = "build/lane/abstract/r2m_lane_ss.lib", typical = "build/lane/abstract/r2m_lane_tt.lib", fast = "build/lane/abstract/r2m_lane_ff.lib" }
gds = "build/lane/final/r2m_lane.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[mode]]
name = "func_r2"
sdc = ["constraints/r2m_top_func_r2.sdc"]

[[mode]]
name = "func_r4"
sdc = ["constraints/r2m_top_func_r4.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/r2m_top_scan_shift.sdc"]

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_r2", "func_r4"]
reason = "outside resets, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q*", "u_apb.ratio_select*", "u_apb.acknowledge_q*", "u_clock_div.core_reset*", "u_clock_div.ratio_loaded*"]
reason = "four-phase request and acknowledge, ratio select, core reset and loaded ratio, each a level held across two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q*", "u_apb.write_q*", "u_apb.wdata_q*", "u_apb.core_rdata_q*"]
reason = "held stable from request to acknowledge of the four-phase crossing"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"
