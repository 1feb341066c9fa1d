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
