# CLOCKS
# The two clocks are synchronous and phase-aligned, so they are timed together with rising edges aligned.
create_clock -name core_clk -period 12.8 [get_ports clk_i]
create_clock -name cfg_clk -period 25.6 -waveform {0 12.8} [get_ports clk_cfg_i]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST INPUTS
# Functional mode holds every copy of the scan enable and test mode low, which closes the scan path,
# the clock gates' test enables and the reset bypass.
set_case_analysis 0 [get_ports scan_en_i]
set_case_analysis 0 [get_ports test_mode_i]

# SPACE-GRADE VIEW
source [file join [file dirname [info script]] space_grade.tcl]

# DRIVERS AND LOADS
set mesh_ports {north_* east_* south_* west_*}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports -filter "direction == input" {clk_i clk_cfg_i rst_ni rst_cfg_ni scan_in_i}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports -filter "direction == input" "$mesh_ports local_* axi_*"]
set_load 0.020 [get_ports -filter "direction == output" $mesh_ports]
set_load 0.010 [get_ports -filter "direction == output" {local_* axi_* scan_out_o}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

set mesh_inputs [get_ports -filter "direction == input" $mesh_ports]
set mesh_outputs [get_ports -filter "direction == output" $mesh_ports]
set_input_delay {*}$core_arrival -max 6.0 $mesh_inputs
set_input_delay {*}$core_arrival -min 0.0 $mesh_inputs
set_output_delay {*}$core_arrival -max 6.0 $mesh_outputs
set_output_delay {*}$core_arrival -min 0.0 $mesh_outputs

set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$core_arrival -max 4.5 $local_inputs
set_input_delay {*}$core_arrival -min 0.0 $local_inputs
set_output_delay {*}$core_arrival -max 4.5 $local_outputs
set_output_delay {*}$core_arrival -min 0.0 $local_outputs

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_arrival -max 10.0 $axi_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $axi_inputs
set_output_delay {*}$cfg_arrival -max 10.0 $axi_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $axi_outputs

# The scan ports carry nothing here, but the chain ends are ordinary flops, so they keep the shift budget.
set_input_delay {*}$core_arrival -max 4.0 [get_ports scan_in_i]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in_i]
set_output_delay {*}$core_arrival -max 4.0 [get_ports scan_out_o]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out_o]

# RESETS
# Both resets are asynchronous and reach only the first stages of their synchronizers, so each is
# bounded to one period of its own clock and has no hold check.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports rst_ni]
set_false_path -hold -from [get_ports rst_ni]
set_max_delay 25.6 -ignore_clock_latency -from [get_ports rst_cfg_ni]
set_false_path -hold -from [get_ports rst_cfg_ni]
