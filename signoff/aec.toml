include = "signoff/aec.limits.toml"
design = "design.json"

[files]
synth = "build/aec/synth/aec_synth.v"
def = "build/aec/final/aec_final.def"
gds = "build/aec/final/aec_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
