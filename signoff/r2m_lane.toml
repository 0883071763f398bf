include = "signoff/r2m_lane.limits.toml"
design = "designs/r2m_lane.json"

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
