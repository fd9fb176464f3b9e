# Clock tree and Gray bus reports, included by the Makefile after its stage rules
#
# The stages cts, route and final use the Makefile's own rules. final.tcl also writes the hand-off
# views next to final.odb: final.v, final.lef, final_slow.lib, final_fast.lib, final.spef (nominal)
# with final_slow.spef and final_fast.spef,
# final_func.sdc and final_shift.sdc. The reports read final.odb and its SPEF unless REPORT_DB names
# another database, which is then read with parasitics extracted (routed) or estimated (placed).

REPORT_DB ?= $(BUILD_DIR)/final.odb
# The SPEF named for each corner is that corner's copy (CORNER is replaced by slow or fast).
REPORT_SPEF ?= $(if $(filter %/final.odb,$(REPORT_DB)),$(BUILD_DIR)/final_CORNER.spef)
REPORT_DIR := $(BUILD_DIR)/reports

.PHONY: reports report-clock-tree report-gray-bus report-selftest handoff

# $(call corner_report,SCRIPT,CORNER,NAME[,VARIABLES]) runs flow/reports/SCRIPT.tcl in a session of
# its own and leaves REPORT_DIR/NAME.rpt and NAME.log.
define corner_report
CORNER=$(2) STAGE_IN=$(REPORT_DB) SPEF=$(subst CORNER,$(2),$(REPORT_SPEF)) REPORT=$(REPORT_DIR)/$(3).rpt $(4) \
  openroad -exit -no_splash -threads $(THREADS) flow/reports/$(1).tcl > $(REPORT_DIR)/$(3).log 2>&1
endef

# $(call both_corners,SCRIPT) runs the slow and the fast corner and fails if either fails or can't run.
define both_corners
@mkdir -p $(REPORT_DIR)
@failed=0; \
for corner in slow fast; do \
  if ! $(call corner_report,$(1),$$corner,$(1)_$$corner); then failed=1; fi; \
  cat $(REPORT_DIR)/$(1)_$$corner.rpt 2>/dev/null || tail -n 20 $(REPORT_DIR)/$(1)_$$corner.log; \
done; \
test $$failed -eq 0
endef

report-clock-tree: $(REPORT_DB)
	$(call both_corners,clock_tree)

report-gray-bus: $(REPORT_DB)
	$(call both_corners,gray_bus)

reports: report-clock-tree report-gray-bus

# Each report must fail on a limit of zero, and on a SPEF that isn't there.
report-selftest: $(REPORT_DB)
	@mkdir -p $(REPORT_DIR)
	! $(call corner_report,clock_tree,slow,selftest_clock_tree,CLOCK_SKEW_LIMIT_CORE=0)
	grep -q '^core_clk .*FAIL.*skew' $(REPORT_DIR)/selftest_clock_tree.rpt
	! $(call corner_report,gray_bus,slow,selftest_gray_bus,GRAY_SPREAD_LIMIT=0)
	grep -q '^lane0 write pointer .*FAIL.*spread' $(REPORT_DIR)/selftest_gray_bus.rpt
	! $(call corner_report,gray_bus,fast,selftest_no_spef,SPEF=$(REPORT_DIR)/missing.spef)
	grep -q 'FLW-0601' $(REPORT_DIR)/selftest_no_spef.log
	@echo "report-selftest: both reports failed on every bad input, as they must"

# Hand-off: GDS, views and both reports
handoff: views reports
