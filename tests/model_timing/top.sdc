# One bru block in a top of its own, functional mode

# Clocks
create_clock -name clk -period 869.5 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set clock_ports [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# On-chip variation
# These derates reach the block's clock-to-output arcs. Its setup and hold arcs are checks and
# take none.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budget reference
# The block's budgets count from the mean clock arrival at its registers, which the model folds
# into its arcs. Every port delay is therefore moved by the block's insertion delay, late for the
# maximum and early for the minimum delays, as the insertion array gives it for this corner.
set compute_late $insertion(clk,late)
set compute_early $insertion(clk,early)
set configuration_late $insertion(cfg_clk,late)
set configuration_early $insertion(cfg_clk,early)

# Key-product interface, digits and products
set key_inputs [get_ports {dig_ready prd_valid prd_data[*] prd_slot[*] prd_last}]
set key_outputs [get_ports {dig_valid dig_data[*] dig_slot[*] dig_last prd_ready}]
set_input_delay -clock clk -max [expr {350 + $compute_late}] $key_inputs
set_input_delay -clock clk -min [expr {0 + $compute_early}] $key_inputs
set_output_delay -clock clk -max [expr {350 - $compute_late}] $key_outputs
set_output_delay -clock clk -min [expr {0 - $compute_early}] $key_outputs

# Front-end streams, rotation, load and unload
set front_inputs [get_ports {rot_valid rot_data[*] ld_valid ld_data[*] ld_slot[*] ul_ready}]
set front_outputs [get_ports {rot_ready ld_ready ul_valid ul_data[*] ul_slot[*]}]
set_input_delay -clock clk -max [expr {480 + $compute_late}] $front_inputs
set_input_delay -clock clk -min [expr {0 + $compute_early}] $front_inputs
set_output_delay -clock clk -max [expr {480 - $compute_late}] $front_outputs
set_output_delay -clock clk -min [expr {0 - $compute_early}] $front_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -clock cfg_clk -max [expr {2000 + $configuration_late}] $register_inputs
set_input_delay -clock cfg_clk -min [expr {0 + $configuration_early}] $register_inputs
set_output_delay -clock cfg_clk -max [expr {2000 - $configuration_late}] $register_outputs
set_output_delay -clock cfg_clk -min [expr {0 - $configuration_early}] $register_outputs

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk -max [expr {480 + $compute_late}] $scan_inputs
set_input_delay -clock clk -min [expr {0 + $compute_early}] $scan_inputs
set_output_delay -clock clk -max [expr {480 - $compute_late}] $scan_outputs
set_output_delay -clock clk -min [expr {0 - $compute_early}] $scan_outputs

# Resets
set_input_delay -clock clk -max $compute_late [get_ports rst_n]
set_input_delay -clock clk -min $compute_early [get_ports rst_n]
set_input_delay -clock cfg_clk -max $configuration_late [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min $configuration_early [get_ports cfg_rst_n]

# Reset synchronizer inputs
# The block bounds the paths to the first synchronizer stages by one compute period and gives
# them no hold check. The stages lie inside the model, so the bound is set on the reset ports.
set reset_ports [get_ports {rst_n cfg_rst_n}]
set_max_delay 869.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Scan paths between the clocks
# The block bounds the scan inputs into cfg_clk flip-flops by 2 ns, without a hold check.
set_max_delay 2000 -ignore_clock_latency -from $scan_inputs -to [get_clocks cfg_clk]
set_false_path -hold -from $scan_inputs -to [get_clocks cfg_clk]
