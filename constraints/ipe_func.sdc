# Firebrickle-IPE functional mode
# Times in ps, capacitances in fF

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Control clock
# The gate passes every other core pulse, so clk_ctrl rises on core edges 1, 5, 9 and falls on 2, 6, 10.
create_generated_clock -name clk_ctrl -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clkrst/u_ctrl_gate/u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]

# Mode
# Scan is off in functional use: both test pins are held low.
# The implementation flow sets IPE_SCAN_EN_FREE to leave scan_en free, so that repair buffers its net.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(IPE_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay -clock clk_core 0 [get_ports scan_en]
}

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
set_load 4 [get_ports {bp_ready bp_hp_valid bp_hp[*]}]
set_load 4 [get_ports {pred_valid pred_data[*] pred_last}]
set_load 10 [get_ports {m_axi_ar* m_axi_rready m_axi_aw* m_axi_w* m_axi_bready} -filter "direction == output"]
set_load 6 [get_ports {s_axil_* ctrl_irq} -filter "direction == output"]
set_load 6 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# Reference of the port budgets, measured once: each measure times the whole design again, and the
# port delays below change no clock arrival.
set core_budget [at_mean_arrival clk_core]
set ctrl_budget [at_mean_arrival clk_ctrl]

# Block parameter link
set bp_inputs [get_ports {bp_valid bp_data[*]}]
set bp_outputs [get_ports {bp_ready bp_hp_valid bp_hp[*]}]
set_input_delay {*}$core_budget -max 400 $bp_inputs
set_input_delay {*}$core_budget -min 0 $bp_inputs
set_output_delay {*}$core_budget -max 400 $bp_outputs
set_output_delay {*}$core_budget -min 0 $bp_outputs

# Prediction link
set pred_inputs [get_ports pred_ready]
set pred_outputs [get_ports {pred_valid pred_data[*] pred_last}]
set_input_delay {*}$core_budget -max 400 $pred_inputs
set_input_delay {*}$core_budget -min 0 $pred_inputs
set_output_delay {*}$core_budget -max 400 $pred_outputs
set_output_delay {*}$core_budget -min 0 $pred_outputs

# Control clock phase
set_input_delay {*}$core_budget -max 400 [get_ports ctrl_clken]
set_input_delay {*}$core_budget -min 0 [get_ports ctrl_clken]

# AXI4 master
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_budget -max 550 $axi_inputs
set_input_delay {*}$core_budget -min 0 $axi_inputs
set_output_delay {*}$core_budget -max 550 $axi_outputs
set_output_delay {*}$core_budget -min 0 $axi_outputs

# AXI4-Lite slave and interrupt
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports {s_axil_* ctrl_irq} -filter "direction == output"]
set_input_delay {*}$ctrl_budget -max 900 $axil_inputs
set_input_delay {*}$ctrl_budget -min 0 $axil_inputs
set_output_delay {*}$ctrl_budget -max 900 $axil_outputs
set_output_delay {*}$ctrl_budget -min 0 $axil_outputs

# Scan pins
# The chain ends stay timed at the core clock, with the budget of an ordinary core port.
set_input_delay {*}$core_budget -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_budget -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_budget -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_budget -min 0 [get_ports {scan_out[*]}]

# Resets
# The reset pins are asynchronous and only reach the first two flops of their synchronizer.
# Bound the wire to one core period, and drop the removal check, which the synchronizer makes moot.
set_input_delay -clock clk_core 0 [get_ports core_rst_n]
set_input_delay -clock clk_ctrl 0 [get_ports ctrl_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
