# Hand-off views of every level from its final database
# They are rebuilt only when the hash of their inputs changes (flow/stage.sh).

HANDOFF_LEVELS := rcu_bank rcu_sample rcu_top

# Database, constraints and output folder of a level. A later revision reuses the
# recipe below in targets of its own that set these for them. The stamp and logs
# stay in build/LEVEL, so building one revision's views makes the other's rerun.
HANDOFF_DB = $(signed_$*).odb
HANDOFF_GDS = $(HANDOFF_DB:.odb=.gds)
HANDOFF_FUNC_SDC = constraints/$*.func.sdc
HANDOFF_SHIFT_SDC = constraints/$*.shift.sdc
HANDOFF_OUT = $(BUILD)/handoff/$*
HANDOFF_VIEWS = final_views
HANDOFF_INPUTS = $(back_inputs_$*)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

define handoff_views
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_FUNC_SDC=$(HANDOFF_FUNC_SDC) \
	HANDOFF_SHIFT_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
	STAGE_CORNERS="SS TT FF" \
	  flow/stage.sh $* handoff $(BACK_COMMON) flow/config_$*.tcl flow/handoff.tcl $(HANDOFF_DB) \
	  $(HANDOFF_GDS) $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) /opt/signoff/sdc.tcl $(HANDOFF_INPUTS)
	@grep -h "^handoff-check" $(foreach corner,ss tt ff,$(BUILD)/$*/logs/handoff.$(corner).log)
	@ls -l $(HANDOFF_OUT)
endef

.SECONDEXPANSION:
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $$(call upstream,finish-%)
	$(handoff_views)

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-1000

# The 1,000 ps revision, from each level's last ECO round, into $(BUILD)/handoff_1000/LEVEL.
# Its functional SDC sources the 1,040 ps file, which is written out in place of that
# line, so the copy handed over stands alone.
HANDOFF_1000_TARGETS := $(addprefix handoff-1000-,$(HANDOFF_LEVELS))
.PHONY: handoff-1000 $(HANDOFF_1000_TARGETS)

$(HANDOFF_1000_TARGETS): HANDOFF_DB = $(BUILD)/eco/$*/final.odb
$(HANDOFF_1000_TARGETS): HANDOFF_FUNC_SDC = $(BUILD)/eco/$*/$*_1000.handoff.sdc
$(HANDOFF_1000_TARGETS): HANDOFF_OUT = $(BUILD)/handoff_1000/$*
$(HANDOFF_1000_TARGETS): HANDOFF_VIEWS = $(if $(filter rcu_top,$*),../eco/views,final_views)
$(HANDOFF_1000_TARGETS): HANDOFF_INPUTS = $(if $(filter rcu_top,$*),$(eco_top_views))

$(HANDOFF_1000_TARGETS): handoff-1000-%: $$(call upstream,eco-%)
	@mkdir -p $(BUILD)/eco/$*
	@sed -e '/^source constraints\/$*.func.sdc$$/{r constraints/$*.func.sdc' -e 'd}' \
	  constraints/$*_1000.func.sdc > $(HANDOFF_FUNC_SDC)
	@! grep -q "^source constraints" $(HANDOFF_FUNC_SDC)
	$(handoff_views)

handoff-1000: $(HANDOFF_1000_TARGETS)
