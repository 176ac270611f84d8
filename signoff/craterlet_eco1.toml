include = ["signoff/craterlet.limits.toml", "signoff/craterlet_common.toml"]
design = "build/eco1/src/design.json"

# the patched RTL's own synthesis, and the 1.0 layout changed in metal
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

[frozen]
start = "build/craterlet/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.1 reuses the base layers of 1.0 and changes only metal and vias, on the spare cells that 1.0 carries"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
