include = ["signoff/halesia_uhs2.limits.toml", "signoff/halesia_uhs2.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
