# Sign-off configuration of merbabu_pcc, one flat level
include = "signoff/merbabu_pcc.limits.toml"
design = "design.json"
# A flat block of 46,000 cells and nine SRAMs: every tool of the run gets three times its time-out
patience = 3

# The build folder; '-D build=FOLDER' judges a copy of a run's outputs while the flow goes on
[vars]
build = "build/merbabu_pcc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Code table and accumulator banks
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after placement, so the RTL has scan_in unused and scan_out tied to 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design; functional mode holds scan_en at 0, and test_mode stays free because the bench drives it"

# Clock-domain crossings (specification: all clocks are asynchronous to each other)
[[crossing]]
scheme = "synchroniser"
from = ["lane_unit[*].read.clear_acknowledge", "lane_unit[*].read.read_gray", "lane_unit[*].receive.clear_request", "lane_unit[*].receive.word_dropped", "lane_unit[*].receive.write_gray", "registers.acknowledge", "ring_node.request"]
reason = "each lane buffer's write and read pointers cross in Gray code; the buffer clear request and acknowledge and the ring request and acknowledge are levels held until the far side answers; word_dropped is a one-cycle lane pulse of 32 ns, caught by the 7.5 ns core clock; every one passes two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["ring_reset_sync.sync_stage1", "ring_reset_sync.sync_stage2"]
reason = "ring reset: asynchronous assertion, release through a two-flop reset synchronizer in the ring domain; in the ring node the assertion clears the packet state and the request at once, and the payload registers, which have no reset, load only as payload_position, registered a cycle ahead without reset, selects, so a request that the core still catches at the assertion carries the whole packet"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n*"]
to = ["lane_unit[*].lane_reset_sync.sync_stage1", "lane_unit[*].lane_reset_sync.sync_stage2"]
reason = "lane resets: asynchronous assertion, release through a two-flop reset synchronizer in each lane domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["core_reset_sync.sync_stage1", "core_reset_sync.sync_stage2", "lane_unit[*].lane_core_reset_sync.sync_stage1", "lane_unit[*].lane_core_reset_sync.sync_stage2", "ring_core_reset_sync.sync_stage1", "ring_core_reset_sync.sync_stage2"]
reason = "core reset: asynchronous assertion, released through a two-flop reset synchronizer in the core domain and a copy in each lane and the ring domain; the ring copy clears the ring node's marks, packet state, request and acknowledge synchronizer at once, the outgoing header's bit 6 is the only register that takes the acknowledged decision, the read's insertion follows that bit a cycle later, and the core keeps its read data through the reset"

[[crossing]]
scheme = "qualified"
from = ["registers.read_data"]
to = ["ring_node.insert_data", "ring_node.slot_data"]
reason = "register read data is held from the rise of acknowledge until the request falls; the ring node takes it only after acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_node.request_write", "ring_node.request_data", "ring_node.request_address"]
to = ["registers.access_write", "registers.access_data", "registers.access_address"]
reason = "the ring node holds the access while its request is high; the register file takes it only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["lane_unit[*].receive.buffer_entry[*].entry_word"]
to = ["lane_unit[*].read.head_word", "lane_unit[*].read.second_word"]
reason = "the core takes a lane buffer word no sooner than three core cycles after its first synchronizer stage sees the Gray write pointer that covers it, and both the word's path and the pointer's are bounded at 5.0 ns (functional constraints, Lane buffer read data)"
