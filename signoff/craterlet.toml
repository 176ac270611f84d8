include = ["signoff/craterlet.limits.toml", "signoff/craterlet_common.toml"]
design = "design.json"

[files]
synth = "build/craterlet/1_synth.v"
odb = "build/craterlet/6_final.odb"
gds = "build/craterlet/6_final.gds"
