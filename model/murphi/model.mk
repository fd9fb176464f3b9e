# Murphi models of the lane messages and the bank pipeline, checked with rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4

# Run lane_reset_stop alone takes about 600 s with four threads on a loaded machine
MODEL_TIME_LIMIT ?= 900

# specified: the merge and handshake rules of the specification, release 1.1
# original: the merge rules before the changes that the lane model found (fails)
# no_photon_rule, no_held_timer, no_drop_count, no_stall_timer: specified with one change left out (each fails)
MODEL_RULES ?= specified
MODEL_RULE_CHANGES := RULE_PHOTON_BEFORE_SHOT=1 RULE_DROP_COUNT=1 RULE_HELD_MARKER_TIMER=1 RULE_STALL_TIMER=1 \
  RULE_STALL_MARKER_AHEAD=1

ifeq ($(MODEL_RULES),specified)
MODEL_LANE_SETTINGS := $(MODEL_RULE_CHANGES)
else ifeq ($(MODEL_RULES),original)
MODEL_LANE_SETTINGS := RULE_PHOTON_BEFORE_SHOT=0 RULE_DROP_COUNT=0 RULE_HELD_MARKER_TIMER=0 RULE_STALL_TIMER=0 \
  RULE_STALL_MARKER_AHEAD=0
else ifeq ($(MODEL_RULES),no_photon_rule)
MODEL_LANE_SETTINGS := $(patsubst RULE_PHOTON_BEFORE_SHOT=1,RULE_PHOTON_BEFORE_SHOT=0,$(MODEL_RULE_CHANGES))
else ifeq ($(MODEL_RULES),no_held_timer)
MODEL_LANE_SETTINGS := $(patsubst RULE_HELD_MARKER_TIMER=1,RULE_HELD_MARKER_TIMER=0,$(MODEL_RULE_CHANGES))
else ifeq ($(MODEL_RULES),no_drop_count)
MODEL_LANE_SETTINGS := $(patsubst RULE_DROP_COUNT=1,RULE_DROP_COUNT=0,$(MODEL_RULE_CHANGES))
else ifeq ($(MODEL_RULES),no_stall_timer)
MODEL_LANE_SETTINGS := $(patsubst RULE_STALL_TIMER=1,RULE_STALL_TIMER=0,$(MODEL_RULE_CHANGES))
else
$(error MODEL_RULES must be specified, original, no_photon_rule, no_held_timer, no_drop_count or no_stall_timer)
endif

# lane_reset_stop: one lane reset and one stopped lane, in either order, and no
# other event, which holds the hang that the stall timer ends
MODEL_RESET_STOP_EVENTS := EVENT_BUDGET=2 RESET_BUDGET=1 STOP_BUDGET=1 MARKER_FAULTS=0 CORE_RESETS=0 READOUT_STALLS=0

# Build and run one model variant: $(1) name, $(2) source, $(3) constant settings.
# The run's exit status goes to $(1).status, 124 meaning over the time limit.
define model_run
	@mkdir -p $(MODEL_BUILD)
	cp $(2) $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -E "s/^(  $$name : )[0-9]+;/\1$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name : $$value;" $(MODEL_BUILD)/$(1).m || { echo "model: cannot set $$setting in $(2)"; exit 1; }; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@rm -f $(MODEL_BUILD)/$(1).status
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(MODEL_BUILD)/$(1).status; \
	summary=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tr -s ' \t' ' ' || true); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s,$$summary"; \
	{ grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log || true; } | sed -n 3p
endef

# A model passes when it exits 0 and says so. Anything else fails: an error
# trace, a crash, a missing summary, or a run over the time limit.
define model_expect_pass
	@status=$$(cat $(MODEL_BUILD)/$(1).status 2>/dev/null || echo missing); \
	if [ "$$status" = 124 ]; then echo "$(1): FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	echo "$(1): PASS"
endef

# A seeded fault must end in an error trace within the time limit
define model_expect_error
	@status=$$(cat $(MODEL_BUILD)/$(1).status 2>/dev/null || echo missing); \
	if [ "$$status" = 1 ] && grep -q 'error trace for the error' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): error found as expected"; \
	else echo "$(1): FAIL, seeded fault not found (status $$status)"; exit 1; fi
endef

.PHONY: model model-run model-seeded model-tools

# rumur comes from its Debian package, as the machine may be new
model-tools:
	@command -v rumur >/dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

model: model-run
	$(call model_expect_pass,lane_messages)
	$(call model_expect_pass,lane_reset_stop)
	$(call model_expect_pass,bank_pipeline)

model-run: model-tools
	$(call model_run,lane_messages,$(MODEL_SOURCE)/lane_messages.m,$(MODEL_LANE_SETTINGS))
	$(call model_run,lane_reset_stop,$(MODEL_SOURCE)/lane_messages.m,$(MODEL_LANE_SETTINGS) $(MODEL_RESET_STOP_EVENTS))
	$(call model_run,bank_pipeline,$(MODEL_SOURCE)/bank_pipeline.m,)

# Every seeded fault runs on the specified rules, so that only the fault can fail
model-seeded: model-tools
	$(call model_run,lane_seeded_1,$(MODEL_SOURCE)/lane_messages.m,$(MODEL_RULE_CHANGES) SEEDED_BUG=1)
	$(call model_run,lane_seeded_2,$(MODEL_SOURCE)/lane_messages.m,$(MODEL_RULE_CHANGES) SEEDED_BUG=2)
	$(call model_run,lane_seeded_3,$(MODEL_SOURCE)/lane_messages.m,$(MODEL_RULE_CHANGES) SEEDED_BUG=3)
	$(call model_run,lane_seeded_4,$(MODEL_SOURCE)/lane_messages.m,$(MODEL_RULE_CHANGES) SEEDED_BUG=4)
	$(call model_run,lane_seeded_no_stall_timer,$(MODEL_SOURCE)/lane_messages.m,$(patsubst RULE_STALL_TIMER=1,RULE_STALL_TIMER=0,$(MODEL_RULE_CHANGES)) $(MODEL_RESET_STOP_EVENTS))
	$(call model_run,bank_seeded_1,$(MODEL_SOURCE)/bank_pipeline.m,SEEDED_BUG=1)
	$(call model_run,bank_seeded_2,$(MODEL_SOURCE)/bank_pipeline.m,SEEDED_BUG=2)
	$(call model_run,bank_seeded_3,$(MODEL_SOURCE)/bank_pipeline.m,SEEDED_BUG=3)
	$(call model_expect_error,lane_seeded_1)
	$(call model_expect_error,lane_seeded_2)
	$(call model_expect_error,lane_seeded_3)
	$(call model_expect_error,lane_seeded_4)
	$(call model_expect_error,lane_seeded_no_stall_timer)
	$(call model_expect_error,bank_seeded_1)
	$(call model_expect_error,bank_seeded_2)
	$(call model_expect_error,bank_seeded_3)
