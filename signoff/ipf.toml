include = "signoff/ipf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ipf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipf_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ipf_bist.sdc"]
