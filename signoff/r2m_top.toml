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

# APB bits that the register map does not use

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]"]
reason = "every register is at most 8 bits wide and word aligned (Interface of r2m_top, Registers), so byte address bits 1:0 and write data bits 31:8 are ignored"

[[allow]]
what = "constant_output"
names = ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]",
  "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]",
  "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]",
  "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
  "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register is at most 8 bits wide (Interface of r2m_top, Registers), so read data bits 31:8 are zero"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_r2", "func_r4"]
reason = "outside resets, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q*", "u_apb.ratio_select*", "u_apb.acknowledge_q*", "u_clock_div.core_reset*", "u_clock_div.ratio_loaded*"]
reason = "four-phase request and acknowledge, ratio select, core reset and loaded ratio, each a level held across two flops; the core-side synchronizers clear on the core reset, which is synchronous to their clock"
gated_by = ["u_clock_div.core_reset*"]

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
