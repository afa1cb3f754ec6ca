include = ["signoff/halesia_uhs2.limits.toml", "signoff/halesia_uhs2.common.toml"]
name = "halesia_uhs2-eco"

# release 1.2: the release 1.1 layout with the write-protection change of the patches in eco/
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/eco_final.odb"
gds = "build/eco/flow/eco_final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the release 1.1 database, with new cells in free sites and every start cell locked"
