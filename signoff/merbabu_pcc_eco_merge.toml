# Measure of release 1.1's merge tests, no sign-off: sign-off's mutant check with every module below the top but the
# merge simulated as written, so that the draw falls in pcc_merge, where the stall timer is, and in the top, which
# sign-off does not let the configuration keep. It reads the copy of
# the design file that make eco-measure writes, whose lane_hang run leaves out release 1.0's firmware watch
# (README, section Release 1.1). Run by make eco-measure-merge; sign-off of release 1.1 is merbabu_pcc_eco.toml.
include = "signoff/merbabu_pcc.limits.toml"
design = "build/merbabu_pcc_eco/measure/design.json"
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mutants.keep]]
module = "pcc_bank"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_clock_gate"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_clock_mux"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_expand"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_gray"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_lane_read"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_lane_rx"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_output_fifo"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_peak"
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
module = "pcc_skid_buffer"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_sram_bank"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_sram_code"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_sync"
reason = "the measure draws only in the merge"

[[mutants.keep]]
module = "pcc_weight"
reason = "the measure draws only in the merge"
