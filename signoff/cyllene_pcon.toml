include = "signoff/cyllene_pcon.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func_A"
sdc = ["constraints/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/func_B.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[files]
synth = "build/synth/cyllene_pcon.v"
