include = ["signoff/erc_slice.limits.toml", "signoff/erc_slice.common.toml"]
design = "design.json"
patience = 3

# the routed database; earlier stages are judged with -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/erc_slice/1_synth.v"
odb = "build/erc_slice/$stage.odb"
gds = "build/erc_slice/6_final.gds"
