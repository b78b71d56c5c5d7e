# Hand-off views of every level from its final database
# They are rebuilt only when the hash of their inputs changes (flow/stage.sh).

HANDOFF_LEVELS := rcu_bank rcu_sample rcu_top

# Database, constraints and output folder of a level. A later revision reuses the
# recipe below in targets of its own that set these for them. The stamp and logs
# stay in build/LEVEL, so building one revision's views makes the other's rerun.
HANDOFF_DB = $(BUILD)/$*/final.odb
HANDOFF_GDS = $(HANDOFF_DB:.odb=.gds)
HANDOFF_FUNC_SDC = constraints/$*.func.sdc
HANDOFF_SHIFT_SDC = constraints/$*.shift.sdc
HANDOFF_OUT = $(BUILD)/handoff/$*

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

define handoff_views
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_FUNC_SDC=$(HANDOFF_FUNC_SDC) \
	HANDOFF_SHIFT_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_OUT=$(HANDOFF_OUT) STAGE_CORNERS="SS TT FF" \
	  flow/stage.sh $* handoff $(BACK_COMMON) flow/config_$*.tcl flow/handoff.tcl $(HANDOFF_DB) \
	  $(HANDOFF_GDS) $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) /opt/signoff/sdc.tcl $(back_inputs_$*)
	@grep -h "^handoff-check" $(foreach corner,ss tt ff,$(BUILD)/$*/logs/handoff.$(corner).log)
	@ls -l $(HANDOFF_OUT)
endef

.SECONDEXPANSION:
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $$(call upstream,finish-%)
	$(handoff_views)

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
