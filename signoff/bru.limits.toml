# Gianfarrow-BRU sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each macro is taken at 5 mW for power and static IR drop, at the slow corner (SS, 0.63 V, 100 C) of the targets
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0

# Compute clock, 1.15 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.026]

# Configuration clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.026]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Key-product interface
[[timing.port]]
name = ["dig_*", "prd_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Ciphertext front-end streams
[[timing.port]]
name = ["rot_*", "ld_*", "ul_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Register port, on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock drivers
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_L"

# Every other port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Eight 256x128 macros
[[goal]]
figure = "macro_area_um2"
min = 11235

# Four slots each complete a step within 1,300 cycles at 16 lanes, in proportion at fewer
[[goal]]
figure = "step_cycles_at_16_lanes"
value = "bench_step_cycles * bench_lanes / 16"
max = 1300

# Outline fixed at RTL freeze by 46% starting utilization: 241.056 x 237.600 um bounding box
[[goal]]
figure = "die_area_um2"
max = 57275
