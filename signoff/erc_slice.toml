include = "signoff/erc_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/erc_slice/1_synth.v"
odb = "build/erc_slice/6_final.odb"
gds = "build/erc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships no model with these ports
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
