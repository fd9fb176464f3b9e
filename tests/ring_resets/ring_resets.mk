# Ring node reset check, run from the repository root: make ring-resets, make ring-resets-selftest
#
# The selftest patches a copy of the ring node and the register file back to the form in which the header's
# bit 6, the insertion, the payload and the request each sampled the cleared state on their own. The check
# must then fail on a read with bit 6 and its filler bytes, and on a write with a mixed top byte.

IVERILOG ?= iverilog
VVP ?= vvp
RING_RESETS_BUILD ?= build/ring_resets
RING_RESETS_RTL := rtl/pcc_sync.sv rtl/pcc_ring_node.sv rtl/pcc_registers.sv
RING_RESETS_BENCH := tests/ring_resets/ring_resets_tb.sv
RING_RESETS_PATCH := tests/ring_resets/split_decision.patch

# $(call ring_resets_run,NAME,RTL FILES) compiles and runs the bench into $(RING_RESETS_BUILD)/NAME.log and
# leaves the simulator's exit status in NAME.status. Icarus's notes on constant selects stay in the compile log.
define ring_resets_run
	$(IVERILOG) -g2012 -s ring_resets_tb -o $(RING_RESETS_BUILD)/$(1).vvp $(2) $(RING_RESETS_BENCH) \
	  > $(RING_RESETS_BUILD)/$(1).compile.log 2>&1 || { cat $(RING_RESETS_BUILD)/$(1).compile.log; exit 1; }
	status=0; /usr/bin/time -f "$(1): %e s elapsed" $(VVP) -n $(RING_RESETS_BUILD)/$(1).vvp \
	  > $(RING_RESETS_BUILD)/$(1).log 2>&1 || status=$$?; echo $$status > $(RING_RESETS_BUILD)/$(1).status
	cat $(RING_RESETS_BUILD)/$(1).log
endef

.PHONY: ring-resets ring-resets-selftest ring-resets-tools

ring-resets-tools:
	@command -v $(IVERILOG) > /dev/null || { echo "ring-resets: $(IVERILOG) not found"; exit 1; }
	@command -v $(VVP) > /dev/null || { echo "ring-resets: $(VVP) not found"; exit 1; }

ring-resets: ring-resets-tools
	mkdir -p $(RING_RESETS_BUILD)
	$(call ring_resets_run,ring_resets,$(RING_RESETS_RTL))
	test "$$(cat $(RING_RESETS_BUILD)/ring_resets.status)" = 0
	grep -q "^RING-RESETS PASS" $(RING_RESETS_BUILD)/ring_resets.log
	! grep -q "^RING-RESETS FAIL" $(RING_RESETS_BUILD)/ring_resets.log

ring-resets-selftest: ring-resets-tools
	rm -rf $(RING_RESETS_BUILD)/bad_rtl
	mkdir -p $(RING_RESETS_BUILD)/bad_rtl
	cp $(RING_RESETS_RTL) $(RING_RESETS_BUILD)/bad_rtl/
	patch -d $(RING_RESETS_BUILD)/bad_rtl -p2 --no-backup-if-mismatch < $(RING_RESETS_PATCH)
	$(call ring_resets_run,split_decision,$(addprefix $(RING_RESETS_BUILD)/bad_rtl/,$(notdir $(RING_RESETS_RTL))))
	@if [ "$$(cat $(RING_RESETS_BUILD)/split_decision.status)" = 0 ]; then \
	  echo "ring-resets-selftest: the split decisions ran clean, so the check cannot see them"; exit 1; fi
	@if grep -q "^RING-RESETS PASS" $(RING_RESETS_BUILD)/split_decision.log; then \
	  echo "ring-resets-selftest: the split decisions passed, so the check cannot see them"; exit 1; fi
	grep -q "^RING-RESETS FAIL: core reset, read header leaving.*: header left with bit 6 but the data bytes read 44332211" \
	  $(RING_RESETS_BUILD)/split_decision.log
	grep -q "^RING-RESETS FAIL: ring reset, write's last data byte.*: the core applied a write of a53cf0e1 to 05" \
	  $(RING_RESETS_BUILD)/split_decision.log
	@echo "ring-resets-selftest: the split decisions fail as they must"
