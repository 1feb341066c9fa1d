include = "signoff/ipe.limits.toml"
design = "design.json"

[files]
synth = "build/ipe/results/asap7/ipe/base/1_synth.v"
odb = "build/ipe/results/asap7/ipe/base/6_final.odb"
gds = "build/ipe/results/asap7/ipe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Shift mode keeps the functional ports' electrical environment and budgets
[[timing.port]]
name = "bp_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctrl_clken"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ctrl_irq"
modes = ["shift"]
output_ns = [0.0, 0.9]
load_ff = 6

# Resets are asynchronous pins from the SoC's reset controller
[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
