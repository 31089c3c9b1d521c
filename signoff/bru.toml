include = "signoff/bru.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bru/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bru/base/6_final.odb"
gds = "build/flow/results/asap7/bru/base/6_final.gds"

# Accumulator store macro with the project's own simulation model
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/bru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bru_shift.sdc"]

[power]
workload = "test=workload"

# Tester budget on every functional port in scan shift, as the shift SDC sets it
[[timing.port]]
name = ["dig_*", "prd_*", "rot_*", "ld_*", "ul_*", "reg_*", "rst_n", "cfg_rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
