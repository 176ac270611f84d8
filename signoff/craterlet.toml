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

[power]
workload = "test=workload"
# the peak of the workload: from the bank swap of the run's last
# mixed-order commit to the end of the bank copy that follows it, 535 core
# cycles in which all six macros cycle (make macro-energy finds both times)
from_ns = 1389195.835
to_ns = 1393217.965
# each macro is priced from its reads and writes in the window at the power
# corner's Liberty energies (make macro-energy); the check reads the enables
# as independent pins and gives 10.70 mW for the six on 1.1's layout against
# 16.71 mW counted, up to 1.334 mW short on one instance, so every instance
# gets that much and none lies below its count
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 1.334

# logic power on the peak window, at least 25% below release 1.1's 27.320 mW
# on the same window, corner and macro figures (1.1 final database measured
# with this file's [power]: runs/power_baseline.rst)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - pad_power_mw - macro_power_mw"
max = 20.49
