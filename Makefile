# merbabu_pcc build: synthesis to GDS, checks and CI
#
# Stage interface. Every stage runs from the project root with these variables in its environment:
#   BUILD_DIR     build/merbabu_pcc, where every stage writes its output, reports and log
#   STAGE_IN      the previous stage's output: synth.v for the floorplan, an .odb after it
#   STAGE_OUT     this stage's output (synth.v, 2_floorplan.odb, 2_1_scan.odb, 3_pdn.odb, 4_place.odb,
#                 5_cts.odb, 6_route.odb, final.odb, final.gds)
#   PLATFORM_DIR  build/merbabu_pcc/platform, a flat run-time copy of the kit's LEF, Liberty and GDS
#   THREADS       thread count for every tool (default 8)
#   LANE_DEPTH    lane buffer depth for synthesis (default 41, the RTL's, 16 to 48)
# OpenROAD stages run as 'openroad -exit -threads $(THREADS) flow/<stage>.tcl' and source
# flow/common.tcl first, which reads the Liberty, loads STAGE_IN and reads constraints/func.sdc.
# A stage is redone when the content of its inputs changes: each has a stamp under BUILD_DIR/stamps
# holding the SHA-256 of its inputs, rewritten only when that changes.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := merbabu_pcc
THREADS ?= 8
LANE_DEPTH ?= 41
BUILD_DIR := build/$(DESIGN)
PLATFORM_DIR := $(BUILD_DIR)/platform
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
export THREADS LANE_DEPTH BUILD_DIR PLATFORM_DIR
# Yosys's ABC hangs without a terminal type or with a long TMPDIR.
export TMPDIR := /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM := xterm
endif

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
               2>/dev/null || ls rtl/*.sv)
SDC_FILES := constraints/func.sdc constraints/shift.sdc
COMMON := flow/common.tcl flow/parasitics.tcl $(SDC_FILES) $(wildcard flow/scan_chains.tcl flow/ties.tcl) $(STAMPS)/platform.sha256

# Kit files for the run-time platform
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_FILES := \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef $(KIT)/sg13g2_sram/gds/$(macro).gds \
    $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(KIT)/sg13g2_sram/lib/$(macro)_$(corner).lib)) \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
# Extraction rules come from the flow scripts' platform, as signoff extracts with the same ones.
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Content stamps
# $(call stamp,NAME,FILES,SETTINGS) rewrites $(STAMPS)/NAME.sha256 only when the hash of FILES and
# SETTINGS changes, so that make's date check on the stamp follows content.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | sed 's/ .*//'; echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; echo "inputs of $(1) changed"; fi
endef

# $(call openroad,STAGE,IN,OUT) runs flow/STAGE.tcl
define openroad
	@mkdir -p $(LOGS)
	STAGE_IN=$(2) STAGE_OUT=$(3) openroad -exit -no_splash -threads $(THREADS) flow/$(1).tcl \
	  2>&1 | tee $(LOGS)/$(1).log
	@test -s $(3)
endef

.PHONY: FORCE picture picture-routed report-paths all synth floorplan scan pdn place flow-place cts route final gds views signoff \
        ci test ci-signoff ci-early check check-placed check-targets check-fails platform clean

all: gds

# Platform
$(STAMPS)/platform.sha256: FORCE
	$(call stamp,platform,$(KIT_FILES) $(RCX_RULES),)

$(PLATFORM_DIR)/copied: $(STAMPS)/platform.sha256
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(PLATFORM_DIR)
	cp $(KIT_FILES) $(PLATFORM_DIR)/
	cp $(RCX_RULES) $(PLATFORM_DIR)/rcx_patterns.rules
	touch $@

platform: $(PLATFORM_DIR)/copied

# Synthesis
$(STAMPS)/synth.sha256: $(PLATFORM_DIR)/copied FORCE
	$(call stamp,synth,flow/synth.tcl flow/synth.abc $(RTL_FILES) $(STAMPS)/platform.sha256,LANE_DEPTH=$(LANE_DEPTH) $(RTL_FILES))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	STAGE_OUT=$@ RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	@cat $(BUILD_DIR)/synth_cells.txt

synth: $(BUILD_DIR)/synth.v

# Floorplan, scan flip-flops, power grid and placement
# Scan flip-flops go in before the grid, since OpenROAD's scan replacement fails on IHP once it exists.
$(STAMPS)/floorplan.sha256: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,floorplan,flow/floorplan.tcl $(COMMON) $<,)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call openroad,floorplan,$(BUILD_DIR)/synth.v,$@)

$(STAMPS)/scan.sha256: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,scan,flow/scan.tcl $(COMMON) $<,)

$(BUILD_DIR)/2_1_scan.odb: $(STAMPS)/scan.sha256
	$(call openroad,scan,$(BUILD_DIR)/2_floorplan.odb,$@)

$(STAMPS)/pdn.sha256: $(BUILD_DIR)/2_1_scan.odb FORCE
	$(call stamp,pdn,flow/pdn.tcl $(COMMON) $<,)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call openroad,pdn,$(BUILD_DIR)/2_1_scan.odb,$@)

$(STAMPS)/place.sha256: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,place,flow/place.tcl $(COMMON) $<,)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.sha256
	$(call openroad,place,$(BUILD_DIR)/3_pdn.odb,$@)

floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/2_1_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place flow-place: $(BUILD_DIR)/4_place.odb

# Clock trees, routing and the final database
$(STAMPS)/cts.sha256: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,cts,flow/cts.tcl flow/clocks.tcl $(COMMON) $<,)

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.sha256
	$(call openroad,cts,$(BUILD_DIR)/4_place.odb,$@)

$(STAMPS)/route.sha256: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,route,flow/route.tcl flow/clocks.tcl flow/hold_eco.tcl flow/hold_endpoints.tcl flow/corner_views.tcl $(COMMON) $<,)

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.sha256
	$(call openroad,route,$(BUILD_DIR)/5_cts.odb,$@)

$(STAMPS)/final.sha256: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,final,flow/final.tcl $(COMMON) $<,)

$(BUILD_DIR)/final.odb: $(STAMPS)/final.sha256
	$(call openroad,final,$(BUILD_DIR)/6_route.odb,$@)

$(STAMPS)/gds.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,gds,flow/gds.py $(BUILD_DIR)/final.def $(STAMPS)/platform.sha256,)

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sha256
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD_DIR)/final.def STAGE_OUT=$@ klayout -b -zz -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log
	@test -s $@

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Hand-off views
# final.tcl writes the netlist and SPEF beside final.odb, and flow/views.tcl the abstract, Liberty and
# SDC views (flow/backend.mk).
VIEWS := $(addprefix $(BUILD_DIR)/,final.gds final.lef final.v final.spef final_slow.spef final_fast.spef \
           final_slow.lib final_fast.lib final_shift_slow.lib final_shift_fast.lib \
           $(foreach mode,func shift,final_$(mode).sdc final_$(mode)_chip.sdc final_$(mode)_block.sdc))

views: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.lef
	@for view in $(VIEWS); do test -s $$view || { echo "views: $$view is missing" >&2; exit 1; }; done
	@ls -l $(VIEWS)

# Worst path of each critical structure on the placed database
report-paths: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/reports
	STAGE_IN=$< openroad -exit -no_splash -threads $(THREADS) flow/reports/paths.tcl 2>&1 \
	  | tee $(BUILD_DIR)/reports/paths.log
	@grep -q '^core_clk overall' $(BUILD_DIR)/reports/paths.log

# README pictures, from the images that place.tcl and final.tcl save
picture: $(BUILD_DIR)/4_place.odb
	klayout -zz -rd source=$(BUILD_DIR)/place.png -rd target=doc/images/placement.png -r flow/picture.py

picture-routed: $(BUILD_DIR)/final.odb
	klayout -zz -rd source=$(BUILD_DIR)/final.png -rd target=doc/images/routed.png -r flow/picture.py

# Clock tree and Gray bus reports, and the hand-off target
-include flow/backend.mk

# Checks on the placed design
# check-placed holds the flow to legal macros, full constraint coverage and connected supplies;
# check-targets holds it to the floorplan and scan targets of the specification.
check-placed: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOGS)
	STAGE_IN=$< openroad -exit -no_splash -threads $(THREADS) flow/checks/placed.tcl 2>&1 \
	  | tee $(LOGS)/check_placed.log

check-targets: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOGS)
	STAGE_IN=$< REPORT=$(BUILD_DIR)/targets.rpt SCAN_REQUIRED=$(if $(wildcard flow/scan.tcl),1,0) \
	  openroad -exit -no_splash -threads $(THREADS) flow/checks/targets.tcl 2>&1 | tee $(LOGS)/check_targets.log

check: check-placed check-targets

# The checks must fail on bad inputs: the placed-design check on a broken supply and overlapping
# banks, the target check on a wrong outline and on a report with a section missing, the corner
# SPEF copy on a SPEF in another capacitance unit, the views check on an abstract, Liberty views
# and SDC parts with the faults that it is there to catch, and the port timing check on a view
# that disagrees with the flat design.
check-fails: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/cases
	! STAGE_IN=$< HOOK=tests/cases/broken_placement.tcl openroad -exit -no_splash -threads $(THREADS) \
	  flow/checks/placed.tcl > $(BUILD_DIR)/cases/placed.log 2>&1
	grep -q '^FAIL supply pin' $(BUILD_DIR)/cases/placed.log
	grep -q '^FAIL macros .* overlap' $(BUILD_DIR)/cases/placed.log
	! STAGE_IN=$< REPORT=$(BUILD_DIR)/cases/outline.rpt HOOK=tests/cases/wrong_outline.tcl \
	  openroad -exit -no_splash -threads $(THREADS) flow/checks/targets.tcl > $(BUILD_DIR)/cases/outline.log 2>&1
	grep -q '^FAIL outline' $(BUILD_DIR)/cases/outline.rpt
	! JUDGE=tests/cases/targets_missing_section.rpt tclsh flow/checks/targets.tcl \
	  > $(BUILD_DIR)/cases/missing.log 2>&1
	grep -q 'section missing: scan' $(BUILD_DIR)/cases/missing.log
	! CASE_DIR=$(BUILD_DIR)/cases openroad -exit -no_splash tests/cases/corner_spef.tcl > $(BUILD_DIR)/cases/corner_spef.log 2>&1
	grep -q 'FLW-0901' $(BUILD_DIR)/cases/corner_spef.log
	! python3 flow/checks/views.py --lef tests/cases/views_bad.lef \
	  --func tests/cases/views_bad_slow.lib tests/cases/views_bad_fast.lib \
	  --shift tests/cases/views_bad_slow.lib tests/cases/views_bad_fast.lib \
	  $(foreach mode,func shift,--sdc $(mode) $(addprefix tests/cases/views_bad_func,.sdc _chip.sdc _block.sdc)) \
	  > $(BUILD_DIR)/cases/views.log 2>&1
	grep -q '^FAIL outline' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL pin lane0_data\[0\]: .*off the west edge.*Metal3 expected' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL obstruction Metal3: missing' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL supply VDD: .* on TopMetal1' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL antenna m_axis_tready: no ANTENNAGATEAREA' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL pin core_clk: USE SIGNAL, CLOCK expected' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL arcs m_axis_tready func slow: lacks .*hold_rising' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL corners m_axis_tvalid func: fast cell_rise' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL sdc func parts' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL sdc func chip names: 1 commands' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL sdc func chip arrivals: .*ring_clk' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL sdc func budget ring_in_valid: lacks -min' $(BUILD_DIR)/cases/views.log
	grep -q '^FAIL sdc func block bounds: .* 1 start and end pairs without a hold' $(BUILD_DIR)/cases/views.log
	! python3 flow/checks/port_timing.py --pair tests/cases/port_timing_bad_liberty.rpt \
	  tests/cases/port_timing_bad_flat.rpt > $(BUILD_DIR)/cases/port_timing.log 2>&1
	grep -q '^FAIL func slow m_axis_tready setup' $(BUILD_DIR)/cases/port_timing.log
	! python3 flow/reports/summary.py --run bad --target check-fails --reports tests/cases/summary_bad \
	  --out $(BUILD_DIR)/cases/summary > $(BUILD_DIR)/cases/summary.log 2>&1
	grep -q 'clock_tree_slow.rpt: section units missing' $(BUILD_DIR)/cases/summary.log
	@echo "check-fails: the checks failed on their bad inputs, as they must"

# Sign-off
# The sign-off command runs in the background with half of THREADS while the project's checks, reports and
# simulations run on the final database (the scan shift simulation reads the placed one in CI).
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: gds
	@mkdir -p $(LOGS)
	status=0; \
	( code=0; signoff run signoff/$(DESIGN).toml -j $(CI_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 \
	  || code=$$?; echo $$code > $(LOGS)/signoff.status ) & signoff_job=$$!; \
	$(MAKE) -k check reports four-state scan-shift ring-resets ring-resets-selftest \
	  SCAN_SHIFT_PLACED=$(BUILD_DIR)/final.odb || status=1; \
	wait $$signoff_job || true; cat $(LOGS)/signoff.log; \
	test "$$(cat $(LOGS)/signoff.status 2>/dev/null)" = 0 || status=1; \
	exit $$status

# Continuous integration: the README's test command
# Every step runs and is counted. The steps on the placed design run only when placement passed.
# The sign-off command's RTL groups (bench, coverage, mutants) read only the RTL and the bench, so they
# run in the background beside the flow, with half of THREADS each; their log is printed when they end.
CI_STEPS := pointer-test four-state four-state-selftest ring-resets ring-resets-selftest flow-place
CI_PLACED_STEPS := check-placed ci-early check-targets check-fails scan-shift scan-shift-selftest
CI_SIGNOFF_JOBS := $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
CI_FLOW_THREADS := $(shell echo $$(( $(THREADS) - $(CI_SIGNOFF_JOBS) > 0 ? $(THREADS) - $(CI_SIGNOFF_JOBS) : 1 )))
# In make ci the RTL groups take the cores that the flow leaves, one spare, and never fewer than half of
# THREADS: their verdicts do not depend on the job count, and they are the longest step.
CI_CORES := $(shell nproc 2>/dev/null || echo $(THREADS))
CI_BENCH_JOBS := $(shell echo $$(( $(CI_CORES) - $(CI_FLOW_THREADS) - 1 > $(CI_SIGNOFF_JOBS) ? \
  $(CI_CORES) - $(CI_FLOW_THREADS) - 1 : $(CI_SIGNOFF_JOBS) )))

# Mutants joined once the bench passed, coverage once the RTL was frozen
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

ci-early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

ci test:
	@passed=0; failed=0; failures=""; \
	step() { echo "== $$1"; if $(MAKE) --no-print-directory $$1 THREADS=$(CI_FLOW_THREADS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$1"; fi; }; \
	mkdir -p $(LOGS); rm -f $(LOGS)/ci_signoff.log $(LOGS)/ci_signoff.status; \
	echo "== ci-signoff in the background with $(CI_BENCH_JOBS) jobs, log $(LOGS)/ci_signoff.log"; \
	( status=0; $(MAKE) --no-print-directory ci-signoff THREADS=$(CI_BENCH_JOBS) > $(LOGS)/ci_signoff.log 2>&1 \
	  || status=$$?; echo $$status > $(LOGS)/ci_signoff.status ) & signoff_job=$$!; \
	for name in $(CI_STEPS); do step $$name; done; \
	case "$$failures" in \
	  *flow-place*) failed=$$((failed + $(words $(CI_PLACED_STEPS)))); \
	                failures="$$failures, not run: $(CI_PLACED_STEPS)";; \
	  *) for name in $(CI_PLACED_STEPS); do step $$name; done;; \
	esac; \
	wait $$signoff_job || true; \
	echo "== ci-signoff"; cat $(LOGS)/ci_signoff.log; \
	if [ "$$(cat $(LOGS)/ci_signoff.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures ci-signoff"; fi; \
	echo "failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Models and pointer code tests of their own owners
-include model/murphi/model.mk
-include tests/pointer/pointer.mk
-include tests/four_state/four_state.mk
-include tests/scan_shift/scan_shift.mk
-include tests/ring_resets/ring_resets.mk

clean:
	rm -rf $(BUILD_DIR)
