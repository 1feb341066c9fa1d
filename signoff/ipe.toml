include = ["signoff/ipe.limits.toml", "signoff/ipe_common.toml"]
design = "design.json"

# The flow's results folder; another build is judged with -D results=FOLDER
[vars]
results = "build/ipe/results/asap7/ipe/closed"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
