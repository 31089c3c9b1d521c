# Gianfarrow-BRU functional mode, hand-off constraints at SS (slow)
# Written by flow/handoff_sdc.tcl from flow/constraints/bru_func.sdc on run full-8
# Results /var/cache/runI/flow/results/asap7/bru/base
# Netlist 6_final.v sha256 015c11d1103ad366a539a7fbe7c6c831b67c476b8fe1fcc7e69cb6399069415e
# Parasitics 6_final.spef sha256 929c94a9e63b45a9e8cfb2f6fd0b4dba5609dfc9e40d0725274cd36288c1a048
# Set clock_tree_built to 1 before reading this file. Its port delays hold the arrival of the
# propagated clocks at this corner, so with ideal clocks every port would be timed wrongly.

# Gianfarrow-BRU functional mode

# Clocks
create_clock -name clk -period 869.5 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built, when the flow reads this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan and test are held off in function, because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set clock_ports [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets against the mean clock arrival at the registers
# Budget references at SS with propagated clocks, the registers nearest the mean
# clk: u_datapath.u_align.l_rotated[29]$_DFF_P_/CLK, clock arrival 377.525 ps late and 325.505 ps early
# cfg_clk: u_reg_cfg.wdata_q[26]$_SDFF_PP0_/CLK, clock arrival 100.208 ps late and 85.932 ps early

# Key-product interface, digits and products
set key_inputs [get_ports {dig_ready prd_valid prd_data[*] prd_slot[*] prd_last}]
set key_outputs [get_ports {dig_valid dig_data[*] dig_slot[*] dig_last prd_ready}]
set_input_delay -clock clk -max 727.525 $key_inputs
set_input_delay -clock clk -min 325.505 $key_inputs
set_output_delay -clock clk -max -27.525 $key_outputs
set_output_delay -clock clk -min -325.505 $key_outputs

# Front-end streams, rotation, load and unload
set front_inputs [get_ports {rot_valid rot_data[*] ld_valid ld_data[*] ld_slot[*] ul_ready}]
set front_outputs [get_ports {rot_ready ld_ready ul_valid ul_data[*] ul_slot[*]}]
set_input_delay -clock clk -max 857.525 $front_inputs
set_input_delay -clock clk -min 325.505 $front_inputs
set_output_delay -clock clk -max 102.475 $front_outputs
set_output_delay -clock clk -min -325.505 $front_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -clock cfg_clk -max 2100.208 $register_inputs
set_input_delay -clock cfg_clk -min 85.932 $register_inputs
set_output_delay -clock cfg_clk -max 1899.792 $register_outputs
set_output_delay -clock cfg_clk -min -85.932 $register_outputs

# Scan ports
# They carry no function here, and scan_en = 0 deselects every scan input. The front-end budget keeps
# them constrained so that a stitched chain end is still timed against clk.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk -max 857.525 $scan_inputs
set_input_delay -clock clk -min 325.505 $scan_inputs
set_output_delay -clock clk -max 102.475 $scan_outputs
set_output_delay -clock clk -min -325.505 $scan_outputs

# Resets
# Both are asynchronous and go only into their reset synchronizers (the test bypass is off), which
# the crossing bound below covers. The delay gives the synchronizer inputs a start point.
set_input_delay -clock clk -max 377.525 [get_ports rst_n]
set_input_delay -clock clk -min 325.505 [get_ports rst_n]
set_input_delay -clock cfg_clk -max 100.208 [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min 85.932 [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# Every signal that crosses is either the input of a two-stage synchronizer or a bus that is held
# while its qualifier passes such a synchronizer. Each gets no hold check and a bound of one compute
# period, which is shorter than the two synchronizer cycles that the qualifier takes, so the bus is
# settled when it is sampled. Any other path between the clocks stays timed and fails.
set first_stages [get_pins {*stage1_q*/D}]
set_max_delay 869.5 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
set to_compute [get_cells {u_reg_cfg.hold_*}]
set_max_delay 869.5 -ignore_clock_latency -from $to_compute -to [get_clocks clk]
set_false_path -hold -from $to_compute -to [get_clocks clk]
set to_configuration [get_cells {u_reg_clk.read_data*}]
set_max_delay 869.5 -ignore_clock_latency -from $to_configuration -to [get_clocks cfg_clk]
set_false_path -hold -from $to_configuration -to [get_clocks cfg_clk]

# Scan paths between the clocks
# One chain starts with the cfg_clk flip-flops and passes to clk through a lock-up latch on cfg_clk.
# The stitching decides which scan input heads that chain, so the bound below is set from every scan
# input, and each of them has a clk budget. scan_en is 0 here, so these paths carry no function, but
# the scan flop's SI arc is still timed. They cross between the asynchronous clocks. The scan input
# keeps the register port's 2 ns bound, because it counts its 480 ps input delay and the wire from the
# south edge to the cfg_clk flip-flops. The latch gets the bound of the other crossings.
set scan_heads [get_ports {scan_in[*]}]
set_max_delay 2000 -ignore_clock_latency -from $scan_heads -to [get_clocks cfg_clk]
set_false_path -hold -from $scan_heads -to [get_clocks cfg_clk]
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  set_max_delay 869.5 -ignore_clock_latency -from $lockups -to [get_clocks clk]
  set_false_path -hold -from $lockups -to [get_clocks clk]
}

