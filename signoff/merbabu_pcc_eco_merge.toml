# Measure of release 1.1's merge tests, no sign-off: sign-off's mutant check with every module below the top but the
# merge simulated as written, so that the draw falls in pcc_merge, where the stall timer is, and in the top, which
# sign-off does not let the configuration keep. Modules found only inside kept ones need no row. It reads the copy of
# the design file that make eco-measure writes, whose lane_hang run leaves out release 1.0's firmware watch
# (README, section Release 1.1). Run by make eco-measure-merge; sign-off of release 1.1 is merbabu_pcc_eco.toml.
include = "signoff/merbabu_pcc.limits.toml"
design = "$design_file"
patience = 3

[vars]
design_file = "build/merbabu_pcc_eco/measure/design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mutants.keep]]
module = "pcc_bank"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_clock_mux"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_expand"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_lane_read"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_lane_rx"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_readout"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_registers"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_reset_sync"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_ring_node"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_weight"
reason = "the measure draws only in the merge"
