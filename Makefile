# Dollarbird-RCU build entry points

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := rcu_bank rcu_sample rcu_top
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
rtl_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)

.PHONY: help synth $(addprefix synth-,$(LEVELS)) sdc-check sdc-check-selftest early $(addprefix early-,$(LEVELS)) ci FORCE
FORCE:

help:
	@echo "make synth-LEVEL   synthesize one level into $(BUILD)/LEVEL/synth.v (LEVEL: $(LEVELS))"
	@echo "make synth         all levels"
	@echo "make sdc-check     read every level's SDC in OpenROAD against its netlist"
	@echo "make early         signoff --early on every level's netlist"
	@echo "make ci            the checks that CI runs"
	@echo "make signoff       every level to GDS, the sign-off command and the own checks (hours)"
	@echo "make handoff       hand-off views of both revisions of every level into $(BUILD)/handoff/LEVEL and $(BUILD)/handoff_1000/LEVEL"
	@echo "make eco-LEVEL     ECO rounds of the 1,000 ps revision into $(BUILD)/eco/LEVEL (eco-signoff-LEVEL, eco-check-LEVEL)"

# Synthesis
# A level is resynthesized only when the hash of its inputs changes. The hash file is
# rewritten only then, so its date moves with the content and not with a checkout.
# ABC times only the logic between flops, with no wires. Its delay target leaves about
# 240 ps of the 1,040 ps cycle for clock-to-output, setup, uncertainty and routing.
SYNTH_DELAY := 800
blackboxes_rcu_top := rcu_bank rcu_sample
blackboxes_rcu_bank :=
blackboxes_rcu_sample :=

$(BUILD)/%/synth.hash: FORCE
	@mkdir -p $(@D)
	@hash=$$( { yosys -V; echo "$(SYNTH_DELAY) $(blackboxes_$*)"; \
	  sha256sum designs/$*.json flow/synth.tcl flow/synth_liberty.py $(call rtl_files,$*); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; fi

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_DELAY=$(SYNTH_DELAY) \
	SYNTH_BLACKBOXES="$(blackboxes_$*)" SYNTH_FILES="$(call rtl_files,$*)" \
	  yosys -c flow/synth.tcl -l $(@D)/synth.log > /dev/null
	@echo "$*:"; tail -n 4 $(@D)/synth_stat.txt

.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/synth.v

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

synth: $(addprefix synth-,$(LEVELS))

# Constraints against the netlists
sdc-check: synth
	@failed=0; \
	for level in $(LEVELS); do for mode in func shift; do \
	  THREADS=$(THREADS) flow/synth_sdc_check.sh $$level $$mode || failed=1; \
	done; done; \
	[ $$failed -eq 0 ]

# The check must fail on an SDC that names a port the bank does not have
sdc-check-selftest: synth-rcu_bank
	@mkdir -p $(BUILD)/scratch_synth
	@{ cat constraints/rcu_bank.func.sdc; echo "set_input_delay 0 -clock clk [get_ports no_such_port]"; } \
	  > $(BUILD)/scratch_synth/rcu_bank.bad.sdc
	@if flow/synth_sdc_check.sh rcu_bank func $(BUILD)/scratch_synth/rcu_bank.bad.sdc; then \
	  echo "sdc-check-selftest: a bad SDC passed"; exit 1; fi
	@echo "sdc-check-selftest: the check fails on a bad SDC, as it must"

# Early sign-off: constraints, exceptions and limits on the synthesized netlists
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml --early $(BUILD)/$*/synth.v --out $(BUILD)/signoff_$*_early -j $(THREADS)

# CI: the function checks of the three levels run in the background while the flow
# checks run in turn. Each check runs even after another failed, and the last line
# counts them. Every sign-off run has its own output folder, since a run empties it.
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_CHECKS := model-check synth sdc-check sdc-check-selftest ci-place-bank early-place-rcu_bank \
  early-rcu_sample early-rcu_top check-floorplan-rcu_bank check-floorplan-selftest-bank

.PHONY: model-check early-place-rcu_bank $(addprefix function-,$(LEVELS))

model-check:
	python3 model/check_model.py
	python3 model/gen_cases.py --verify

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(BUILD)/signoff_$*_function

# The bank's early run reads the database that CI placed
early-place-rcu_bank: ci-place-bank
	signoff run signoff/rcu_bank.toml --early $(BUILD)/rcu_bank/ci_gpl.odb -j $(THREADS) \
	  --out $(BUILD)/signoff_rcu_bank_early_place

ci:
	@mkdir -p $(BUILD)/ci
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory function-$$level > $(BUILD)/ci/function-$$level.log 2>&1 & \
	  echo $$! > $(BUILD)/ci/function-$$level.pid; \
	done; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$check failed"; fi; \
	done; \
	for level in $(LEVELS); do \
	  if wait $$(cat $(BUILD)/ci/function-$$level.pid); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: function-$$level failed"; fi; \
	  tail -n 25 $(BUILD)/ci/function-$$level.log; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off, outside CI: every level from synthesis to GDS, the sign-off command at
# each level, the 1,000 ps revision's ECO rounds with their sign-off and grid checks,
# then the floorplan and own checks.
# The level steps run in one make with -j, so each runs as soon as what it reads is
# built: the partitions' sign-offs and ECO rounds while the top is built, and the top's
# two sign-offs side by side. A step that fails stops only the steps that need its
# result (-k). The floorplan and own checks read every level's result, so they run
# after them in turn, each even after another failed. The last line counts the steps.
# SIGNOFF_FLAGS=--record writes each sign-off's figures to runs/signoff.csv.
SIGNOFF_LEVEL_STEPS := signoff-rcu_bank signoff-rcu_sample signoff-rcu_top \
  eco-signoff-rcu_bank eco-signoff-rcu_sample eco-signoff-rcu_top \
  eco-check-rcu_bank eco-check-rcu_sample eco-check-rcu_top eco-check-selftest
SIGNOFF_CHECK_STEPS := check-floorplan check-floorplan-selftest own-checks own-checks-selftest
SIGNOFF_STEPS := $(SIGNOFF_LEVEL_STEPS) $(SIGNOFF_CHECK_STEPS)
# Make jobs side by side, and cores for each sign-off run among them
SIGNOFF_PARALLEL ?= 4
SIGNOFF_STEP_JOBS ?= 7
SIGNOFF_DONE := $(BUILD)/signoff_steps

.PHONY: signoff $(addprefix signoff-step-,$(SIGNOFF_LEVEL_STEPS))
signoff:
	@rm -rf $(SIGNOFF_DONE); mkdir -p $(SIGNOFF_DONE)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) SIGNOFF_ORDER=1 \
	  SIGNOFF_JOBS=$(SIGNOFF_STEP_JOBS) ECO_SIGNOFF_JOBS=$(SIGNOFF_STEP_JOBS) \
	  $(addprefix signoff-step-,$(SIGNOFF_LEVEL_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(SIGNOFF_LEVEL_STEPS); do \
	  if [ -f $(SIGNOFF_DONE)/$$step.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	for step in $(SIGNOFF_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The top's levels check reads each partition's own run on the same GDS, so in the
# parallel make the top's sign-off at each revision waits for the partitions' runs
# (a partition run empties its folder while it runs). Top 1,000 ps sign-off 1 failed
# levels on GDS files that make had written again after their partitions' runs.
ifeq ($(SIGNOFF_ORDER),1)
signoff-rcu_top: signoff-rcu_bank signoff-rcu_sample
eco-signoff-rcu_top: eco-signoff-rcu_bank eco-signoff-rcu_sample
endif

# A level step that passed leaves a mark for the count
$(addprefix signoff-step-,$(SIGNOFF_LEVEL_STEPS)): signoff-step-%: %
	@mkdir -p $(SIGNOFF_DONE)
	@touch $(SIGNOFF_DONE)/$*.passed
	@echo "signoff: $* passed"

-include flow/physical.mk
-include flow/backend.mk
-include flow/handoff.mk
-include eco/eco.mk
include flow/checks.mk
