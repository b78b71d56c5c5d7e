# Dollarbird-RCU build entry points

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := rcu_bank rcu_sample rcu_top
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
rtl_files = $(shell jq -r '.files[]' designs/$(1).json)

.PHONY: help synth $(addprefix synth-,$(LEVELS)) sdc-check early $(addprefix early-,$(LEVELS)) ci FORCE
FORCE:

help:
	@echo "make synth-LEVEL   synthesize one level into $(BUILD)/LEVEL/synth.v (LEVEL: $(LEVELS))"
	@echo "make synth         all levels"
	@echo "make sdc-check     read every level's SDC in OpenROAD against its netlist"
	@echo "make early         signoff --early on every level's netlist"
	@echo "make ci            the checks that CI runs"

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
	@tail -n 5 $(@D)/synth_stat.txt

.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/synth.v

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

synth: $(addprefix synth-,$(LEVELS))

# Constraints against the netlists
# Any warning or error after the SDC starts to be read fails the check.
sdc-check: synth
	@failed=0; \
	for level in $(LEVELS); do for mode in func shift; do \
	  log=$(BUILD)/$$level/sdc_check.$$mode.log; \
	  blocks=""; [ $$level != rcu_top ] || blocks="$(blackboxes_rcu_top)"; \
	  LEVEL=$$level MODE=$$mode BLOCKS="$$blocks" THREADS=$(THREADS) \
	    openroad -no_init -no_splash -exit flow/synth_sdc_check.tcl > $$log 2>&1 || { echo "$$log: openroad failed"; failed=1; continue; }; \
	  if ! grep -q "^sdc-check: $$level $$mode" $$log; then echo "$$log: no summary"; failed=1; \
	  elif sed -n '/^sdc-check: reading/,$$p' $$log | grep -E "WARNING|ERROR|not found|Error"; then echo "$$log: the SDC does not read cleanly"; failed=1; \
	  else echo "sdc-check: $$level $$mode reads cleanly, $$(grep -m1 '^worst slack max' $$log)"; fi; \
	done; done; \
	[ $$failed -eq 0 ]

# Early sign-off: constraints, exceptions and limits on the synthesized netlists
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml --early $(BUILD)/$*/synth.v --out $(BUILD)/signoff_$*_early

# CI: each check runs even after another failed, and the last line counts them
CI_CHECKS := synth sdc-check early

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$check failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

-include flow/physical.mk
