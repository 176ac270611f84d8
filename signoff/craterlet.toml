include = ["signoff/craterlet.limits.toml", "signoff/craterlet_common.toml"]
design = "design.json"

# the build folder can be pointed at another release's database, for a
# measurement on the same basis (-D build=...)
[vars]
build = "build/craterlet"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
