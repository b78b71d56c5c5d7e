# ECO rounds on the routed levels
# Closing rounds at 1,040 ps: round N of a level that lists close_rounds_LEVEL runs
# eco/LEVEL_close_N.tcl on the database before it (the back end's final.odb for round 1)
# and writes build/LEVEL/close/roundN; the last round is copied to build/LEVEL/close/final,
# the level's 1,040 ps layout, which signoff/LEVEL.toml reads. A level without closing
# rounds signs off its back end's final.odb.
# Rounds of the 1,000 ps revision: round N of a level runs eco/LEVEL_N.tcl on the
# database before it (the level's signed-off 1,040 ps layout for round 1) and writes
# build/eco/LEVEL/roundN; the last round is copied to build/eco/LEVEL/final, which
# signoff/LEVEL_1000.toml reads.

ECO_LEVELS := rcu_bank rcu_sample rcu_top
ECO_PARTITIONS := rcu_bank rcu_sample
eco_rounds_rcu_bank := 1
eco_rounds_rcu_sample := 1
eco_rounds_rcu_top := 1 2
ECO_THREADS ?= 4
close_rounds_rcu_top := 1
CLOSE_THREADS ?= 8
ECO_SIGNOFF_JOBS ?= 6
ECO_DIR := $(BUILD)/eco

.SECONDEXPANSION:
.PHONY: $(foreach step,eco eco-signoff eco-check,$(addprefix $(step)-,$(ECO_LEVELS))) eco-check-selftest
.PHONY: $(addprefix eco-views-,$(ECO_PARTITIONS))

# Each closing round reads sign-off's parasitics of its start, as the 1,000 ps rounds do
define close_round
$(BUILD)/$(1)/close/round$(2).odb: $(3).odb eco/$(1)_close_$(2).tcl eco/eco.tcl flow/vt_swap.tcl \
    constraints/$(1).func.sdc signoff/$(1).toml signoff/$(1).limits.toml
	@mkdir -p $(BUILD)/$(1)/close
	@status=0; signoff run signoff/$(1).toml --only timing -j $(CLOSE_THREADS) -D layout=$(3) \
	  --out $(BUILD)/$(1)/close/round$(2)_start > $(BUILD)/$(1)/close/round$(2)_start.log 2>&1 || status=$$$$?; \
	grep -E "^(PASS|FAIL)  (parasitics|slack)|^SIGNOFF" $(BUILD)/$(1)/close/round$(2)_start.log; \
	grep -q "^PASS  parasitics" $(BUILD)/$(1)/close/round$(2)_start.log && [ $$$$status -le 1 ]
	@echo "eco: closing round $(2) of $(1), log in $(BUILD)/$(1)/close/round$(2).log"
	@LEVEL=$(1) ECO_REVISION=1040 ECO_ROUND=$(2) ECO_START=$(3).odb \
	  ECO_PARASITICS=$(BUILD)/$(1)/close/round$(2)_start/parasitics \
	  ECO_LOG=$(BUILD)/$(1)/close/round$(2).log ECO_THREADS=$(CLOSE_THREADS) \
	  openroad -no_init -no_splash -threads $(CLOSE_THREADS) -exit eco/$(1)_close_$(2).tcl \
	  > $(BUILD)/$(1)/close/round$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/close/round$(2).log; rm -f $$@; exit 1; }
	@grep "^eco:" $(BUILD)/$(1)/close/round$(2).log
endef

# Each round reads sign-off's parasitics of its start, from a timing run at 1,000 ps
# in its own folder (whose reports show the paths the round was planned from). That
# run fails slack until the last round, so only its parasitics are required to pass.
define eco_round
$(ECO_DIR)/$(1)/round$(2).odb: $(3).odb eco/$(1)_$(2).tcl eco/eco.tcl flow/vt_swap.tcl constraints/$(1)_1000.func.sdc \
    signoff/$(1)_1000.toml signoff/$(1)_1000.limits.toml
	@mkdir -p $(ECO_DIR)/$(1)
	@status=0; signoff run signoff/$(1)_1000.toml --only timing -j $(ECO_THREADS) -D layout=$(3) \
	  --out $(ECO_DIR)/$(1)/round$(2)_start > $(ECO_DIR)/$(1)/round$(2)_start.log 2>&1 || status=$$$$?; \
	grep -E "^(PASS|FAIL)  (parasitics|slack)|^SIGNOFF" $(ECO_DIR)/$(1)/round$(2)_start.log; \
	grep -q "^PASS  parasitics" $(ECO_DIR)/$(1)/round$(2)_start.log && [ $$$$status -le 1 ]
	@echo "eco: round $(2) of $(1), log in $(ECO_DIR)/$(1)/round$(2).log"
	@LEVEL=$(1) ECO_ROUND=$(2) ECO_START=$(3).odb ECO_PARASITICS=$(ECO_DIR)/$(1)/round$(2)_start/parasitics \
	  ECO_ORIGIN=$(signed_$(1)).odb ECO_LOG=$(ECO_DIR)/$(1)/round$(2).log ECO_THREADS=$(ECO_THREADS) \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/$(1)_$(2).tcl > $(ECO_DIR)/$(1)/round$(2).log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/$(1)/round$(2).log; rm -f $$@; exit 1; }
	@grep "^eco:" $(ECO_DIR)/$(1)/round$(2).log
endef

# A level's routed 1,040 ps database comes from its back end, whose stages rerun only
# when their inputs change; the empty recipe leaves the date alone when nothing reran.
# So a round waits for the back end in a parallel make, and follows it when it reran.
$(addprefix $(BUILD)/,$(addsuffix /final.odb,$(ECO_LEVELS))): $(BUILD)/%/final.odb: $$(call upstream,backend-%) ;

# The 1,040 ps layout of each level, without extension: signed_LEVEL
$(foreach level,$(ECO_LEVELS),\
  $(eval close_last := $(BUILD)/$(level)/final)\
  $(foreach round,$(close_rounds_$(level)),\
    $(eval $(call close_round,$(level),$(round),$(close_last)))\
    $(eval close_last := $(BUILD)/$(level)/close/round$(round)))\
  $(eval signed_$(level) := $(if $(close_rounds_$(level)),$(BUILD)/$(level)/close/final,$(BUILD)/$(level)/final)))

CLOSE_LEVELS := $(foreach level,$(ECO_LEVELS),$(if $(close_rounds_$(level)),$(level)))
.PHONY: $(addprefix close-,$(CLOSE_LEVELS))
$(addprefix $(BUILD)/,$(addsuffix /close/final.odb,$(CLOSE_LEVELS))): $(BUILD)/%/close/final.odb: \
    $(BUILD)/%/close/round$$(lastword $$(close_rounds_$$*)).odb
	cp $(<:.odb=.gds) $(BUILD)/$*/close/final.gds
	cp $(<:.odb=.def) $(BUILD)/$*/close/final.def
	cp $< $@
	python3 -c "$$ROUTE_IMAGE" $(BUILD)/$*/close/final.gds $* runs/$*_route.png

$(addprefix close-,$(CLOSE_LEVELS)): close-%: $(BUILD)/%/close/final.odb
signoff-rcu_top: $(BUILD)/rcu_top/close/final.odb

$(foreach level,$(ECO_LEVELS),\
  $(eval eco_last := $(signed_$(level)))\
  $(foreach round,$(eco_rounds_$(level)),\
    $(eval $(call eco_round,$(level),$(round),$(eco_last)))\
    $(eval eco_last := $(ECO_DIR)/$(level)/round$(round)))\
  $(eval eco_final_$(level) := $(eco_last)))

$(addprefix $(ECO_DIR)/,$(addsuffix /final.odb,$(ECO_LEVELS))): $(ECO_DIR)/%/final.odb: $$(eco_final_$$*).odb
	cp $(eco_final_$*).gds $(ECO_DIR)/$*/final.gds
	cp $(eco_final_$*).def $(ECO_DIR)/$*/final.def
	cp $(eco_final_$*).odb $@

$(addprefix eco-,$(ECO_LEVELS)): eco-%: $(ECO_DIR)/%/final.odb

# Partition views of the 1,000 ps layout for the top's round, one corner a session,
# gathered in $(ECO_DIR)/views. The views stage drops set_driving_cell by reading the
# SDC's lines, so it gets the 1,000 ps SDC with the 1,040 ps file written out in place
# of the line that sources it.
$(addprefix eco-views-,$(ECO_PARTITIONS)): eco-views-%: $(ECO_DIR)/views/%.lef

$(addprefix $(ECO_DIR)/views/,$(addsuffix .lef,$(ECO_PARTITIONS))): $(ECO_DIR)/views/%.lef: \
    $(ECO_DIR)/%/final.odb eco/views.tcl constraints/%_1000.func.sdc constraints/%.func.sdc
	@mkdir -p $(ECO_DIR)/views
	@sed -e '/^source constraints\/$*.func.sdc$$/{r constraints/$*.func.sdc' -e 'd}' \
	  constraints/$*_1000.func.sdc > $(ECO_DIR)/$*/$*_1000.views.sdc
	@! grep -q "^source constraints" $(ECO_DIR)/$*/$*_1000.views.sdc
	@for corner in SS TT FF; do \
	  echo "eco-views-$*: $$corner, log in $(ECO_DIR)/$*/views_$$corner.log"; \
	  LEVEL=$* BUILD_DIR=$(ECO_DIR)/$* FLOW_DIR=flow CORNER=$$corner SDC=$(ECO_DIR)/$*/$*_1000.views.sdc \
	    ECO_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/views.tcl \
	    > $(ECO_DIR)/$*/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/$*/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_DIR)/$*/final_views/$*_{ss,tt,ff}.lib $(ECO_DIR)/$*/final_views/$*.lef $(ECO_DIR)/views/

# The top's rounds make netlist edits of their own, and read the partitions' 1,000 ps views
eco_top_views := $(addprefix $(ECO_DIR)/views/,$(addsuffix .lef,$(ECO_PARTITIONS)))
$(foreach round,$(firstword $(eco_rounds_rcu_top)),$(eval $(ECO_DIR)/rcu_top/round$(round).odb: $(eco_top_views)))
$(foreach round,$(eco_rounds_rcu_top),$(eval $(ECO_DIR)/rcu_top/round$(round).odb: eco/top_edits.tcl))
eco-signoff-rcu_top: $(eco_top_views)

# Full sign-off of the 1,000 ps revision; it takes a while, so start it in the background
$(addprefix eco-signoff-,$(ECO_LEVELS)): eco-signoff-%: eco-%
	@status=0; signoff run signoff/$*_1000.toml -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_$*_1000_full \
	  > $(BUILD)/signoff_$*_1000_full.log 2>&1 || status=$$?; \
	tail -n 3 $(BUILD)/signoff_$*_1000_full.log; exit $$status

# What [frozen] cannot hold: the supply grid and the macros equal the 1,040 ps
# layout's, and the threshold shares stay under the cap
$(addprefix eco-check-,$(ECO_LEVELS)): eco-check-%: eco-%
	@mkdir -p $(ECO_DIR)/checks
	@ECO_START=$(signed_$*).odb ECO_FINAL=$(ECO_DIR)/$*/final.odb LEVEL=$* \
	  openroad -no_init -no_splash -exit scripts/check_eco_grid.tcl > $(ECO_DIR)/checks/grid_$*.log 2>&1 \
	  || { grep "^check-eco-grid" $(ECO_DIR)/checks/grid_$*.log || tail -n 5 $(ECO_DIR)/checks/grid_$*.log; exit 1; }
	@grep "^check-eco-grid" $(ECO_DIR)/checks/grid_$*.log
	@TARGET_STEP=level TARGET_WORK=$(ECO_DIR)/checks LEVEL=$* TARGET_DB=$(ECO_DIR)/$*/final.odb \
	  openroad -no_init -no_splash -exit scripts/check_targets.tcl > $(ECO_DIR)/checks/targets_$*.log 2>&1 \
	  || { grep "^check-targets" $(ECO_DIR)/checks/targets_$*.log || tail -n 5 $(ECO_DIR)/checks/targets_$*.log; exit 1; }
	@grep "^check-targets" $(ECO_DIR)/checks/targets_$*.log

# The grid check must fail on a copy of the bank's 1,040 ps layout with one strap moved
eco-check-selftest: $(BUILD)/rcu_bank/final.odb
	@mkdir -p $(ECO_DIR)/checks/selftest
	GOOD_DB=$(BUILD)/rcu_bank/final.odb BAD_DB=$(ECO_DIR)/checks/selftest/rcu_bank_strap.odb \
	  openroad -no_init -no_splash -exit scripts/check_eco_grid.selftest.tcl > $(ECO_DIR)/checks/selftest/plant.log 2>&1
	@grep "^check-eco-grid-selftest" $(ECO_DIR)/checks/selftest/plant.log
	@if ECO_START=$(BUILD)/rcu_bank/final.odb ECO_FINAL=$(ECO_DIR)/checks/selftest/rcu_bank_strap.odb LEVEL=rcu_bank \
	    openroad -no_init -no_splash -exit scripts/check_eco_grid.tcl > $(ECO_DIR)/checks/selftest/check.log 2>&1; then \
	  echo "eco-check-selftest: a moved strap passed"; exit 1; fi
	@grep "^check-eco-grid: FAIL" $(ECO_DIR)/checks/selftest/check.log | head -n 3
	@echo "eco-check-selftest: the grid check fails on a moved strap, as it must"

# The hand-off of a level with closing rounds waits for the last one
$(addprefix handoff-,$(CLOSE_LEVELS)): handoff-%: $(BUILD)/%/close/final.odb
