include = "signoff/ipe.limits.toml"
design = "design.json"

# A flat block of about 130,000 cells: every tool gets four times its usual time
patience = 4

# The flow's results folder; another build is judged with -D results=FOLDER
[vars]
results = "build/ipe/results/asap7/ipe/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the SoC reset controller, each into its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets inactive, so the reset pins reach no register that shifts"

# Ports that the interface leaves unread or constant
[[allow]]
what = "unread_input"
names = ["bp_data[67]"]
reason = "bit 15 of delta1_col: VP9 vector differences lie within 15 bits (1/8 pel, under 2^14 in magnitude), so the field's top bit only repeats its sign; the same bit of the other three fields is read as a header field"

[[allow]]
what = "unread_input"
names = ["bp_data[68]", "bp_data[69]", "bp_data[70]", "bp_data[71]", "bp_data[72]", "bp_data[73]", "bp_data[74]", "bp_data[75]", "bp_data[76]", "bp_data[77]", "bp_data[78]", "bp_data[79]", "bp_data[80]", "bp_data[81]", "bp_data[82]", "bp_data[83]", "bp_data[84]", "bp_data[85]", "bp_data[86]", "bp_data[87]", "bp_data[88]", "bp_data[89]", "bp_data[90]", "bp_data[91]", "bp_data[92]", "bp_data[93]", "bp_data[94]", "bp_data[95]", "bp_data[96]", "bp_data[97]", "bp_data[98]", "bp_data[99]", "bp_data[100]", "bp_data[101]", "bp_data[102]", "bp_data[103]", "bp_data[104]", "bp_data[105]", "bp_data[106]", "bp_data[107]", "bp_data[108]", "bp_data[109]", "bp_data[110]", "bp_data[111]", "bp_data[112]", "bp_data[113]", "bp_data[114]", "bp_data[115]", "bp_data[116]", "bp_data[117]", "bp_data[118]", "bp_data[119]", "bp_data[120]", "bp_data[121]", "bp_data[122]", "bp_data[123]", "bp_data[124]", "bp_data[125]", "bp_data[126]", "bp_data[127]"]
reason = "bits 127:68 of a parameter beat carry no field in any beat kind"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32 bits wide and word aligned, so the byte address bits are not decoded"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_awlen"]
reason = "every write-back burst is one superblock's 512 bytes: 32 beats of 16 bytes (awlen = 31) from a 512-byte boundary"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, never EXOKAY or DECERR"

# Supply feed points under the SoC's bumps, written by 'make feed-points' from the floorplan's M9 straps
[power]
mode = "func"
sources.VDD = [["M9", 101.360, 102.160], ["M9", 101.360, 142.160], ["M9", 101.360, 22.160], ["M9", 101.360, 62.160], ["M9", 14.960, 102.160], ["M9", 14.960, 142.160], ["M9", 14.960, 22.160], ["M9", 14.960, 62.160], ["M9", 144.560, 102.160], ["M9", 144.560, 142.160], ["M9", 144.560, 22.160], ["M9", 144.560, 62.160], ["M9", 187.760, 102.160], ["M9", 187.760, 142.160], ["M9", 187.760, 22.160], ["M9", 187.760, 62.160], ["M9", 230.960, 102.160], ["M9", 230.960, 142.160], ["M9", 230.960, 22.160], ["M9", 230.960, 62.160], ["M9", 274.160, 102.160], ["M9", 274.160, 142.160], ["M9", 274.160, 22.160], ["M9", 274.160, 62.160], ["M9", 317.360, 102.160], ["M9", 317.360, 142.160], ["M9", 317.360, 22.160], ["M9", 317.360, 62.160], ["M9", 58.160, 102.160], ["M9", 58.160, 142.160], ["M9", 58.160, 22.160], ["M9", 58.160, 62.160]]
sources.VSS = [["M9", 106.760, 102.160], ["M9", 106.760, 142.160], ["M9", 106.760, 22.160], ["M9", 106.760, 62.160], ["M9", 149.960, 102.160], ["M9", 149.960, 142.160], ["M9", 149.960, 22.160], ["M9", 149.960, 62.160], ["M9", 193.160, 102.160], ["M9", 193.160, 142.160], ["M9", 193.160, 22.160], ["M9", 193.160, 62.160], ["M9", 20.360, 102.160], ["M9", 20.360, 142.160], ["M9", 20.360, 22.160], ["M9", 20.360, 62.160], ["M9", 236.360, 102.160], ["M9", 236.360, 142.160], ["M9", 236.360, 22.160], ["M9", 236.360, 62.160], ["M9", 279.560, 102.160], ["M9", 279.560, 142.160], ["M9", 279.560, 22.160], ["M9", 279.560, 62.160], ["M9", 322.760, 102.160], ["M9", 322.760, 142.160], ["M9", 322.760, 22.160], ["M9", 322.760, 62.160], ["M9", 63.560, 102.160], ["M9", 63.560, 142.160], ["M9", 63.560, 22.160], ["M9", 63.560, 62.160]]


# Functional mode keeps the chain ends timed with the budget of an ordinary core port
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 6
