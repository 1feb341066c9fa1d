# Firebrickle-IPE scan shift mode
# Times in ps, capacitances in fF

# Shift clock
# The control clock gate is forced open by scan_mode, so this one clock shifts both domains.
create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# Mode
# Scan mode is held high for the whole test, while scan_en toggles and stays timed.
set_case_analysis 1 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [get_ports {scan_out[*]}]
set_load 4 [get_ports {bp_ready bp_hp_valid bp_hp[*] pred_valid pred_data[*] pred_last}]
set_load 10 [get_ports m_axi_* -filter "direction == output"]
set_load 6 [get_ports {s_axil_* ctrl_irq} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# Reference of the port budgets, measured once: each measure times the whole design again, and the
# port delays below change no clock arrival.
set shift_budget [at_mean_arrival clk_shift]

# Scan chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$shift_budget -max 3000 $scan_inputs
set_input_delay {*}$shift_budget -min 0 $scan_inputs
set_output_delay {*}$shift_budget -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_budget -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets, so that every port is constrained in this mode too.
set func_inputs [get_ports {bp_valid bp_data[*] pred_ready ctrl_clken}]
set func_outputs [get_ports {bp_ready bp_hp_valid bp_hp[*] pred_valid pred_data[*] pred_last}]
set_input_delay {*}$shift_budget -max 400 $func_inputs
set_input_delay {*}$shift_budget -min 0 $func_inputs
set_output_delay {*}$shift_budget -max 400 $func_outputs
set_output_delay {*}$shift_budget -min 0 $func_outputs
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$shift_budget -max 550 $axi_inputs
set_input_delay {*}$shift_budget -min 0 $axi_inputs
set_output_delay {*}$shift_budget -max 550 $axi_outputs
set_output_delay {*}$shift_budget -min 0 $axi_outputs
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports {s_axil_* ctrl_irq} -filter "direction == output"]
set_input_delay {*}$shift_budget -max 900 $axil_inputs
set_input_delay {*}$shift_budget -min 0 $axil_inputs
set_output_delay {*}$shift_budget -max 900 $axil_outputs
set_output_delay {*}$shift_budget -min 0 $axil_outputs

# Resets
# The reset pins are asynchronous and only reach the first two flops of their synchronizer.
# Bound the wire to one core period, and drop the removal check, which the synchronizer makes moot.
set_input_delay -clock clk_shift 0 [get_ports core_rst_n]
set_input_delay -clock clk_shift 0 [get_ports ctrl_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
