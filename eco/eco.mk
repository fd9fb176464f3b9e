# Release 1.1: the merge recovery as an ECO on release 1.0's routed database, included by the Makefile
#
# Release 1.0's RTL, bench and stage scripts stay as they are and build its database in $(BUILD_DIR).
# The ECO copies the sources into $(ECO_DIR)/src and applies eco/merge_recovery.patch there, synthesizes
# the copy with the flow's synthesis script, routes a trial on the start database, takes the changed
# registers' cones into it (eco/cone.py, eco/patch.tcl) and writes its own final database and GDS with
# the flow's final stage and GDS script.

ECO_DIR := build/$(DESIGN)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCH := eco/merge_recovery.patch
ECO_COPIED := $(RTL_FILES) tb/merbabu_pcc_tb.sv model/pcc_model.sv
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LIBERTY := $(PLATFORM_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/$(macro)_slow_1p08V_125C.lib)
# Nets whose wiring the trial lays again: the core reset, which the patch buffers, and a net of the merge
ECO_TRIAL_NETS := core_rst_n in_merge\\[0\\]
ECO_TRIAL_MODE ?= plain

.PHONY: eco eco-source eco-synth eco-trial eco-cone eco-route eco-final eco-gds eco-checks eco-handoff eco-measure eco-measure-merge

# Patched sources
$(STAMPS)/eco_source.sha256: FORCE
	$(call stamp,eco_source,$(ECO_PATCH) $(ECO_COPIED),)

$(ECO_SRC)/patched: $(STAMPS)/eco_source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SRC)/patched

# Synthesis of the patched RTL with the flow's script
$(STAMPS)/eco_synth.sha256: $(ECO_SRC)/patched $(PLATFORM_DIR)/copied FORCE
	$(call stamp,eco_synth,flow/synth.tcl flow/synth.abc $(ECO_RTL) $(STAMPS)/platform.sha256,LANE_DEPTH=$(LANE_DEPTH))

$(ECO_DIR)/synth.v: $(STAMPS)/eco_synth.sha256
	@mkdir -p $(ECO_LOGS)
	STAGE_OUT=$@ RTL_FILES="$(ECO_RTL)" yosys -q -l $(ECO_LOGS)/synth.log -c flow/synth.tcl
	@cat $(ECO_DIR)/synth_cells.txt

eco-synth: $(ECO_DIR)/synth.v

# Routing trial on the start database, before any patch
# The detailed router must finish with no violation.
$(STAMPS)/eco_trial.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,eco_trial,eco/trial_route.tcl eco/wires.tcl $(COMMON) $<,$(ECO_TRIAL_MODE) $(ECO_TRIAL_NETS))

$(ECO_DIR)/trial.rpt: $(STAMPS)/eco_trial.sha256
	@mkdir -p $(ECO_LOGS)
	rm -f $@ $(ECO_DIR)/trial_drc.rpt
	STAGE_IN=$(BUILD_DIR)/final.odb ECO_DIR=$(ECO_DIR) TRIAL_MODE=$(ECO_TRIAL_MODE) TRIAL_NETS='$(ECO_TRIAL_NETS)' \
	  openroad -exit -no_splash -threads $(THREADS) eco/trial_route.tcl 2>&1 | tee $(ECO_LOGS)/trial.log
	! grep -q '^\[ERROR' $(ECO_LOGS)/trial.log
	grep -q 'Trial nets routed again: .*left without wiring: 0$$' $(ECO_LOGS)/trial.log
	grep -q 'Number of violations = 0' $(ECO_LOGS)/trial.log
	grep -E 'Nets with a turn|Trial nets|Number of violations|elapsed time' $(ECO_LOGS)/trial.log > $@

eco-trial: $(ECO_DIR)/trial.rpt

# Changed registers and the patch
$(STAMPS)/eco_cone.sha256: $(ECO_DIR)/synth.v $(BUILD_DIR)/final.odb FORCE
	$(call stamp,eco_cone,eco/cone.py $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v $(BUILD_DIR)/final.v,)

$(ECO_DIR)/patch.json: $(STAMPS)/eco_cone.sha256 $(ECO_DIR)/trial.rpt
	@mkdir -p $(ECO_DIR)/compare
	python3 eco/cone.py --old $(BUILD_DIR)/synth.v --new $(ECO_DIR)/synth.v --layout $(BUILD_DIR)/final.v \
	  --liberty $(ECO_LIBERTY) --frozen 'lane_unit[' --work $(ECO_DIR)/compare \
	  --report $(ECO_DIR)/registers.rpt --patch $@.part 2>&1 | tee $(ECO_LOGS)/cone.log
	mv $@.part $@

eco-cone: $(ECO_DIR)/patch.json

# Patch, incremental routing and repair
$(STAMPS)/eco_route.sha256: $(ECO_DIR)/patch.json $(BUILD_DIR)/final.odb FORCE
	$(call stamp,eco_route,eco/patch.tcl eco/clock_leaf.tcl eco/scan_stitch.tcl flow/clocks.tcl \
	  flow/hold_eco.tcl flow/hold_endpoints.tcl $(COMMON) $(ECO_DIR)/patch.json $(BUILD_DIR)/final.odb \
	  $(BUILD_DIR)/scan_chains.rpt,)

$(ECO_DIR)/6_route.odb: $(STAMPS)/eco_route.sha256
	@mkdir -p $(ECO_LOGS)
	STAGE_IN=$(BUILD_DIR)/final.odb STAGE_OUT=$@ BUILD_DIR=$(ECO_DIR) PATCH=$(ECO_DIR)/patch.json \
	  START_SCAN_REPORT=$(BUILD_DIR)/scan_chains.rpt \
	  openroad -exit -no_splash -threads $(THREADS) eco/patch.tcl 2>&1 | tee $(ECO_LOGS)/patch.log
	@test -s $@

eco-route: $(ECO_DIR)/6_route.odb

# Final database and GDS, with the flow's scripts
$(STAMPS)/eco_final.sha256: $(ECO_DIR)/6_route.odb FORCE
	$(call stamp,eco_final,flow/final.tcl $(COMMON) $<,)

$(ECO_DIR)/final.odb: $(STAMPS)/eco_final.sha256
	STAGE_IN=$(ECO_DIR)/6_route.odb STAGE_OUT=$@ BUILD_DIR=$(ECO_DIR) \
	  openroad -exit -no_splash -threads $(THREADS) flow/final.tcl 2>&1 | tee $(ECO_LOGS)/final.log
	@test -s $@

$(STAMPS)/eco_gds.sha256: $(ECO_DIR)/final.odb FORCE
	$(call stamp,eco_gds,flow/gds.py $(ECO_DIR)/final.def $(STAMPS)/platform.sha256,)

$(ECO_DIR)/final.gds: $(STAMPS)/eco_gds.sha256
	STAGE_IN=$(ECO_DIR)/final.def STAGE_OUT=$@ klayout -b -zz -r flow/gds.py 2>&1 | tee $(ECO_LOGS)/gds.log
	@test -s $@

eco-final: $(ECO_DIR)/final.odb
eco-gds eco: $(ECO_DIR)/final.gds

# Project checks on release 1.1
# The four-state reset simulation of the patched RTL, the scan shift simulation through the stitched
# chains, the floorplan and scan targets, and the clock tree and Gray bus reports, all on the ECO's
# database. Every check runs and any failure fails the target.
eco-checks: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_LOGS)
	@status=0; results=""; \
	run() { name=$$1; shift; if "$$@"; then results="$$results $$name=pass"; \
	  else status=1; results="$$results $$name=FAIL"; fi; }; \
	run four-state $(MAKE) --no-print-directory four-state FOUR_STATE_RTL="$(ECO_RTL)" \
	  FOUR_STATE_BUILD=$(ECO_DIR)/four_state; \
	run scan-shift $(MAKE) --no-print-directory scan-shift SCAN_SHIFT_PLACED=$(ECO_DIR)/final.odb \
	  SCAN_SHIFT_REPORT=$(ECO_DIR)/scan_chains.rpt SCAN_SHIFT_BUILD=$(ECO_DIR)/scan_shift; \
	run check-targets bash -c "STAGE_IN=$(ECO_DIR)/final.odb REPORT=$(ECO_DIR)/targets.rpt SCAN_REQUIRED=1 \
	  openroad -exit -no_splash -threads $(THREADS) flow/checks/targets.tcl > $(ECO_LOGS)/check_targets.log 2>&1"; \
	tail -n 30 $(ECO_DIR)/targets.rpt 2>/dev/null || tail -n 20 $(ECO_LOGS)/check_targets.log; \
	run reports $(MAKE) --no-print-directory reports BUILD_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_DB=$(ECO_DIR)/final.odb -o $(ECO_DIR)/final.odb; \
	echo "eco-checks:$$results"; \
	exit $$status

# Hand-off of release 1.1
# The flow's hand-off steps (flow/backend.mk, target handoff) on the ECO's database, with the same platform,
# whose stamp it takes; make is told that the ECO's database and GDS are current, as make eco built them.
# Then the abstract and the reset pin against release 1.0's views (eco/compare_abstract.py). The comparison
# must first fail on release 1.0's own views, whose core_rst_n loads 0.26 pF, so that a comparison that
# can't fail is never taken for a pass.
eco-handoff: $(ECO_DIR)/final.gds $(BUILD_DIR)/final.lef
	@mkdir -p $(ECO_DIR)/stamps
	@cp $(STAMPS)/platform.sha256 $(ECO_DIR)/stamps/platform.sha256
	@status=0; results=""; \
	eco_make() { $(MAKE) --no-print-directory "$$@" BUILD_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds; }; \
	eco_make views || status=1; \
	rm -f $(ECO_DIR)/reports/*.rpt $(ECO_DIR)/check_views.rpt; \
	for target in check-views report-clock-tree report-gray-bus report-port-timing; do \
	  if eco_make $$target; then results="$$results $$target=pass"; \
	  else status=1; results="$$results $$target=FAIL"; fi; \
	done; \
	python3 flow/handoff.py --build $(ECO_DIR) --out $(ECO_DIR)/handoff --run "$(RUN)" $$results || status=1; \
	if python3 eco/compare_abstract.py --start $(BUILD_DIR)/final.lef --eco $(BUILD_DIR)/final.lef \
	  --liberty $(BUILD_DIR)/final_slow.lib --report $(ECO_DIR)/compare_selftest.rpt > /dev/null; then \
	  echo "eco-handoff: the comparison passed release 1.0's core_rst_n, so it can't be trusted"; status=1; fi; \
	mkdir -p $(ECO_DIR)/handoff; \
	python3 eco/compare_abstract.py --start $(BUILD_DIR)/final.lef --eco $(ECO_DIR)/final.lef \
	  --liberty $(ECO_DIR)/final_slow.lib $(ECO_DIR)/final_fast.lib \
	  --start-liberty $(BUILD_DIR)/final_slow.lib $(BUILD_DIR)/final_fast.lib \
	  --report $(ECO_DIR)/handoff/compare_1.0.rpt || status=1; \
	exit $$status

# Coverage and mutants of release 1.1 beside sign-off
# Sign-off can judge neither while bench run lane_hang fails on release 1.0's firmware watch (README, section
# Release 1.1). This target runs sign-off's coverage and mutants on a copy of eco/design.json whose lane_hang
# run passes +no_firmware_watch, which leaves out that watch and nothing else. Its verdict is no sign-off:
# the figures are a measure of the bench on the patched RTL, and the pending rows stay.
ECO_MEASURE := $(ECO_DIR)/measure
ECO_MEASURE_JOBS ?= $(THREADS)
MEASURE_ONLY ?= coverage mutants
ECO_EMPTY :=
ECO_COMMA := ,

$(ECO_MEASURE)/design.json: eco/design.json
	@mkdir -p $(ECO_MEASURE) $(ECO_LOGS)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); runs = design["bench"]["plusargs"]; \
	  assert runs.count("+test=lane_hang") == 1, "no single lane_hang run in " + sys.argv[1]; \
	  runs[runs.index("+test=lane_hang")] = "+test=lane_hang +no_firmware_watch"; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

eco-measure: $(ECO_SRC)/patched $(ECO_MEASURE)/design.json
	-signoff run signoff/$(DESIGN)_eco.toml --only $(subst $(ECO_EMPTY) $(ECO_EMPTY),$(ECO_COMMA),$(strip $(MEASURE_ONLY))) \
	  -j $(ECO_MEASURE_JOBS) -D design_file=$(ECO_MEASURE)/design.json --out $(ECO_MEASURE)/signoff \
	  > $(ECO_LOGS)/measure.log 2>&1
	@tail -n 4 $(ECO_LOGS)/measure.log
	python3 eco/measure.py $(ECO_MEASURE)/signoff/report.json $(MEASURE_ONLY) > $(ECO_MEASURE)/measure.rpt; \
	  status=$$?; cat $(ECO_MEASURE)/measure.rpt; exit $$status

# The same bench against mutants drawn in the merge alone (signoff/merbabu_pcc_eco_merge.toml), where the stall
# timer is: sign-off's draw over all modules gave the stall timer no mutant in run measure-q. No sign-off.
eco-measure-merge: $(ECO_SRC)/patched $(ECO_MEASURE)/design.json
	-signoff run signoff/$(DESIGN)_eco_merge.toml --only mutants -j $(ECO_MEASURE_JOBS) \
	  --out $(ECO_MEASURE)/merge > $(ECO_LOGS)/measure_merge.log 2>&1
	@tail -n 8 $(ECO_LOGS)/measure_merge.log
	python3 eco/measure.py $(ECO_MEASURE)/merge/report.json mutants > $(ECO_MEASURE)/measure_merge.rpt; \
	  status=$$?; cat $(ECO_MEASURE)/measure_merge.rpt; exit $$status
