include = ["signoff/strait_brf.limits.toml", "signoff/strait_brf.timing.toml"]
design = "design.json"

# a flat 3.5 mm2 chip with its pad ring
patience = 3

# the stitched chip, routed, with fill and seal ring in the GDS
[files]
synth = "build/flow/results/ihp-sg13g2/strait_brf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/strait_brf/scan/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/strait_brf/scan/strait_brf.gds"

# pad cells, by the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The bench's own models behave as the kit's and can plant a stuck cell for the BIST runs.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/sram_1p_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_1p_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/sram_1p_bist.sv"]

# busiest frame of the workload, as the run finds it at the pads
[power]
workload = "workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# the main rules, as at a release of this size
[decks]
extra_rules = false
