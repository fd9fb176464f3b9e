# Sign-off configuration of release 1.1: the merge recovery, an ECO on release 1.0's routed database
include = "signoff/merbabu_pcc.limits.toml"
design = "$design_file"
# A flat block of 46,000 cells and nine SRAMs: every tool of the run gets three times its time-out
patience = 3

[vars]
build = "build/merbabu_pcc_eco"
# make eco-measure sets a copy whose lane_hang run leaves out release 1.0's firmware watch (README, Release 1.1)
design_file = "eco/design.json"
start = "build/merbabu_pcc"

# files.synth is the patched RTL's synthesis, so that equiv proves the patched layout against it
[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Release 1.0's routed database is the start. Its outline, pins, pin order, clock trees and placement
# are kept: the new gates and registers, the core reset buffer and the repair cells go into free sites
# with every start cell locked.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the removed cells are the old cones of the changed registers, which drive nothing once the registers take the patch's inputs (eco/patch.tcl, section Dead logic); the added sinks are the new registers of the stall timer, the frame compares and merge_recovered on existing core clock leaves"
except = [
  # new registers, sinks of existing core clock leaves
  "merge.frame_ahead*", "merge.stall_timer*", "merge.stall_recovered*", "registers.merge_recovered*",
  # dead cells swept from the old cones of the changed registers (build/merbabu_pcc_eco/eco_changes.rpt)
  "_37128_",
  "_37141_",
  "_37170_",
  "_37174_",
  "_37290_",
  "_37321_",
  "_37322_",
  "wire7812",
  "_56565_",
  "_56566_",
  "_56567_",
  "_56568_",
  "_56569_",
  "wire5831"
]

[[goal]]
figure = "cells_moved"
max = 0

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
reason = "ring reset: asynchronous assertion, release through a two-flop reset synchronizer in the ring domain"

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
reason = "core reset: asynchronous assertion, released through a two-flop reset synchronizer in the core domain and a copy in each lane and the ring domain"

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
reason = "lane buffer words are written a lane cycle before the Gray write pointer that covers them moves; the core reads an entry only once the synchronized write pointer has passed it"
