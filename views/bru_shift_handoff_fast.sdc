# Gianfarrow-BRU scan shift mode, hand-off constraints at FF (fast)
# Written by flow/handoff_sdc.tcl from flow/constraints/bru_shift.sdc on run full-8
# Results /var/cache/runI/flow/results/asap7/bru/base
# Netlist 6_final.v sha256 015c11d1103ad366a539a7fbe7c6c831b67c476b8fe1fcc7e69cb6399069415e
# Parasitics 6_final.spef sha256 929c94a9e63b45a9e8cfb2f6fd0b4dba5609dfc9e40d0725274cd36288c1a048
# Set clock_tree_built to 1 before reading this file. Its port delays hold the arrival of the
# propagated clocks at this corner, so with ideal clocks every port would be timed wrongly.

# Gianfarrow-BRU scan shift mode

# Clocks
# The tester drives both clock ports in phase at the shift rate, so the two domains are timed
# together here and the lock-up latches between them keep their hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built, when the flow reads this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift selects every scan input and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The tester applies every input within 2 ns after its clock edge and strobes every output within the
# 2 ns before the next edge, a fifth of the shift period each. That leaves 8 ns for the wire to and
# from each chain end and keeps port hold at zero.
# Budget references at FF with propagated clocks, the registers nearest the mean
# clk: u_digit_out.entry_q[0][294]$_DFFE_PP_/CLK, clock arrival 226.695 ps late and 199.100 ps early
# cfg_clk: u_reg_cfg.wdata_q[31]$_SDFF_PP0_/CLK, clock arrival 60.414 ps late and 52.150 ps early

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk -max 2226.695 $scan_inputs
set_input_delay -clock clk -min 199.100 $scan_inputs
set_output_delay -clock clk -max 1773.305 $scan_outputs
set_output_delay -clock clk -min -199.100 $scan_outputs

# Resets, driven by the tester through the bypass
set_input_delay -clock clk -max 2226.695 [get_ports rst_n]
set_input_delay -clock clk -min 199.100 [get_ports rst_n]
set_input_delay -clock cfg_clk -max 2060.414 [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min 52.150 [get_ports cfg_rst_n]

# Key-product interface, digits and products
set key_inputs [get_ports {dig_ready prd_valid prd_data[*] prd_slot[*] prd_last}]
set key_outputs [get_ports {dig_valid dig_data[*] dig_slot[*] dig_last prd_ready}]
set_input_delay -clock clk -max 2226.695 $key_inputs
set_input_delay -clock clk -min 199.100 $key_inputs
set_output_delay -clock clk -max 1773.305 $key_outputs
set_output_delay -clock clk -min -199.100 $key_outputs

# Front-end streams, rotation, load and unload
set front_inputs [get_ports {rot_valid rot_data[*] ld_valid ld_data[*] ld_slot[*] ul_ready}]
set front_outputs [get_ports {rot_ready ld_ready ul_valid ul_data[*] ul_slot[*]}]
set_input_delay -clock clk -max 2226.695 $front_inputs
set_input_delay -clock clk -min 199.100 $front_inputs
set_output_delay -clock clk -max 1773.305 $front_outputs
set_output_delay -clock clk -min -199.100 $front_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -clock cfg_clk -max 2060.414 $register_inputs
set_input_delay -clock cfg_clk -min 52.150 $register_inputs
set_output_delay -clock cfg_clk -max 1939.586 $register_outputs
set_output_delay -clock cfg_clk -min -52.150 $register_outputs

# Crossings between clk and cfg_clk
# The handshake crossings keep the bound that they have in function. Shift captures none of them,
# because scan_en selects the scan input of every flip-flop, so they get no hold check here either.
# The reset synchronizers are left out, since the tester drives the resets like any other input.
set first_stages [get_pins {u_reg_*.*stage1_q*/D}]
set_max_delay 869.5 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
set to_compute [get_cells {u_reg_cfg.hold_*}]
set_max_delay 869.5 -ignore_clock_latency -from $to_compute -to [get_clocks clk]
set_false_path -hold -from $to_compute -to [get_clocks clk]
set to_configuration [get_cells {u_reg_clk.read_data*}]
set_max_delay 869.5 -ignore_clock_latency -from $to_configuration -to [get_clocks cfg_clk]
set_false_path -hold -from $to_configuration -to [get_clocks cfg_clk]

# Reset synchronizer inputs
# In shift scan_en is 1 at every scan flip-flop, the reset synchronizers' first stages among them.
# The cell's next-state function in its Liberty view, (!D & !SE) | (!D & !SI) | (SE & !SI), is !SI
# whatever D is when SE is 1, so nothing on the resets' paths to those D pins is captured here, and
# they get no hold check. Their setup keeps the tester's 2 ns budget above.
set reset_first_stages [get_pins {u_reset_sync.stage1_q*/D u_cfg_reset_sync.stage1_q*/D}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $reset_first_stages
