include = "signoff/mctnr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mctnr.v"
def = "build/final/mctnr.def"
gds = "build/final/mctnr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
