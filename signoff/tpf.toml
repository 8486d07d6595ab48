include = "signoff/tpf.limits.toml"
design = "design.json"

[files]
synth = "build/tpf/1_synth.v"
def = "build/tpf/6_final.def"
gds = "build/tpf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
