include = ["signoff/ipe.limits.toml", "signoff/ipe_common.toml"]
design = "design.json"

# The ECO's results, its start and the derived kit; another build is judged with -D results=FOLDER,
# -D start=ODB and -D kit=FOLDER
[vars]
results = "build/ipe/kit_eco/results/asap7/ipe/kit_eco"
start = "build/ipe/results/asap7/ipe/closed/6_final.odb"
kit = "build/ipe/kit_update"

# The netlist is compared with the frozen design's synthesis, since the kit update changes no function
[files]
synth = "build/ipe/results/asap7/ipe/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Derived Liberty without the banned cells, and the derived rules with the raised wire capacitance
[[corner]]
name = "SS"
lib = ["$kit/lib/asap7sc7p5t_AO_*_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*_SS_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_OA_*_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib", "$kit/lib/asap7sc7p5t_SIMPLE_*_SS_nldm_211120.lib.gz"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/asap7sc7p5t_AO_*_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*_TT_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_OA_*_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*_TT_nldm_220123.lib", "$kit/lib/asap7sc7p5t_SIMPLE_*_TT_nldm_211120.lib.gz"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/asap7sc7p5t_AO_*_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*_FF_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_OA_*_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*_FF_nldm_220123.lib", "$kit/lib/asap7sc7p5t_SIMPLE_*_FF_nldm_211120.lib.gz"]
rcx = "$kit/rcx_patterns.rules"

# The ECO starts from the frozen design's routed database
# Logic is kept because the frozen netlist holds no four-input AOI or OAI cell (synthesis already left
# them out), so the ECO only swaps Vt and drive strength, and its repairs size cells, add buffers and
# move clock pins between leaf buffers. A decomposed four-input cell would fail it and then needs an
# except entry with its reason.
[frozen]
start = "$start"
keep = ["outline", "pins", "pin_order", "ports", "logic"]
