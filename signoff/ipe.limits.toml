# Firebrickle-IPE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesis: twice the statement of work's estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0 }

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clock pin, driven from the end of the SoC clock spine
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Block parameters, west, adjacent entropy decoder
[[timing.port]]
name = "bp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Prediction out, east, adjacent reconstruction
[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Control clock enable from the SoC clock controller at the spine end
[[timing.port]]
name = "ctrl_clken"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

# AXI4 master, north, distant fabric
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite slave and interrupt, south, on the control clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ctrl_irq"
modes = ["func"]
output_ns = [0.0, 0.9]
load_ff = 6

# Scan shift at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 6

# 4K60 4:2:0 at 1.0 GHz needs 746.5 predicted pixels per 1,000 core cycles
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 747

# Outline fixed at RTL freeze: die 346.842 x 176.040 um, from 53% starting utilization on a 2:1 core
[[goal]]
figure = "die_area_um2"
max = 61060
