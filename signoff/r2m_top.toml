include = "signoff/r2m_top.limits.toml"
design = "designs/r2m_top.json"

[files]
synth = "build/top/synth/r2m_top.v"
odb = "build/top/final/r2m_top.odb"
gds = "build/top/final/r2m_top.gds"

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
