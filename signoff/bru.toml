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
workload = "test=workload,seed=1"

# Scan ports in function, timed as front-end ports so that a stitched chain end keeps a budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Tester budget on every functional port in scan shift, as the shift SDC sets it
[[timing.port]]
name = ["dig_*", "prd_*", "rot_*", "ld_*", "ul_*", "reg_*", "rst_n", "cfg_rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where a scan chain passes from cfg_clk to clk"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cfg.request", "u_reg_clk.acknowledge"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cfg.hold_write", "u_reg_cfg.hold_wdata", "u_reg_cfg.hold_addr"]
to = ["u_reg_clk.access_write", "u_reg_clk.access_wdata", "u_reg_clk.access_addr"]
reason = "held by the cfg_clk side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_clk.read_data"]
to = ["u_reg_cfg.reg_rdata"]
reason = "held by the clk side while the synchronized acknowledge is high"

# Hand-off views, committed from the release run
[[rebuilt]]
committed = "views/bru.lef"
built = "build/flow/results/asap7/bru/base/bru.lef"

[[rebuilt]]
committed = "views/bru_*.lib"
built = "build/flow/results/asap7/bru/base/bru_*.lib"
