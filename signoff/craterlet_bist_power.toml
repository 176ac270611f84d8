# power and static drop on the memory BIST run, in which all six macros are
# read and written in every core cycle; run with --only power,ir
include = ["signoff/craterlet.limits.toml", "signoff/craterlet_common.toml"]
design = "design.json"

[vars]
build = "build/craterlet"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# from the first to the last core cycle with the BIST ports enabled
# (make macro-energy)
[power]
workload = "test=bist"
from_ns = 531376.999
to_ns = 550638.115
# 1,280 reads and 1,280 writes a macro on the BIST port in the window come to
# 5.307 mW each at the power corner's Liberty energies (make macro-energy),
# and the check gives 4.362 mW each on 1.1's layout
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.945
