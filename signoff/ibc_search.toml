include = "signoff/ibc_search.limits.toml"
design = "design.json"

[files]
synth = "build/ibc_search/synth/ibc_search.v"
def = "build/ibc_search/final/ibc_search.def"
gds = "build/ibc_search/final/ibc_search.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["flow/ibc_search.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/ibc_search.sdc"]
vars = { MODE = "shift" }
