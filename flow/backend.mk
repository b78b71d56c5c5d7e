# Back end after placement: scan, clock tree, routing, finishing, partition views and sign-off
# Each stage reruns only when the hash of its inputs changes (flow/stage.sh).

BACK_LEVELS := rcu_bank rcu_sample rcu_top
BACK_PARTITIONS := rcu_bank rcu_sample
BACK_COMMON := flow/stage.sh flow/common.tcl
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: $(foreach stage,scan cts route finish backend signoff,$(addprefix $(stage)-,$(BACK_LEVELS)))
.PHONY: $(addprefix final-views-,$(BACK_PARTITIONS)) backend

# With BACK_UPSTREAM=0 a stage takes the databases as they stand and remakes nothing
# ahead of it, e.g. while the placement of the same level is being reworked.
BACK_UPSTREAM ?= 1
upstream = $(if $(filter 1,$(BACK_UPSTREAM)),$(1))

# The top is timed and streamed with the partitions' routed views
back_inputs_rcu_bank :=
back_inputs_rcu_sample :=
back_inputs_rcu_top := $(foreach block,$(BACK_PARTITIONS),$(BUILD)/$(block)/final_views.stamp)


.SECONDEXPANSION:
$(addprefix scan-,$(BACK_LEVELS)): scan-%: $$(call upstream,place-%)
	$(call phys_env,$*) flow/stage.sh $* scan $(BACK_COMMON) flow/config_$*.tcl flow/scan.tcl \
	  constraints/$*.func.sdc $(BUILD)/$*/place.stamp $(back_inputs_$*)
	@cat $(BUILD)/$*/reports/scan_chains.txt

$(addprefix cts-,$(BACK_LEVELS)): cts-%: $$(call upstream,scan-%)
	$(call phys_env,$*) flow/stage.sh $* cts $(BACK_COMMON) flow/config_$*.tcl flow/cts.tcl \
	  constraints/$*.func.sdc $(BUILD)/$*/scan.stamp $(back_inputs_$*) \
	  $(if $(filter rcu_top,$*),flow/clock_trunk.tcl)
	@cat $(BUILD)/$*/reports/cts_summary.txt

# The top goes on to detailed routing from 50 ps short at global route. Its worst
# paths there are the step unit's multiplies behind clock gates, whose branches
# reach the capturing registers early; the finish stage's threshold swaps close them.
route_floor_rcu_top := ROUTE_SETUP_FLOOR_PS=-50

$(addprefix route-,$(BACK_LEVELS)): route-%: $$(call upstream,cts-%)
	$(call phys_env,$*) $(route_floor_$*) flow/stage.sh $* route $(BACK_COMMON) flow/config_$*.tcl flow/route.tcl \
	  constraints/$*.func.sdc $(BUILD)/$*/cts.stamp $(back_inputs_$*)
	@cat $(BUILD)/$*/reports/route_summary.txt

$(addprefix finish-,$(BACK_LEVELS)): finish-%: $$(call upstream,route-%)
	$(call phys_env,$*) flow/stage.sh $* finish $(BACK_COMMON) flow/config_$*.tcl flow/finish.tcl \
	  constraints/$*.func.sdc $(BUILD)/$*/route.stamp $(back_inputs_$*) \
	  $(if $(filter rcu_top,$*),flow/vt_swap.tcl) \
	  $(if $(filter rcu_top,$*),$(foreach block,$(BACK_PARTITIONS),$(BUILD)/$(block)/finish.stamp))
	@cat $(BUILD)/$*/reports/final_summary.txt
	@if [ ! runs/$*_route.png -nt $(BUILD)/$*/finish.stamp ]; then \
	  python3 -c "$$ROUTE_IMAGE" $(BUILD)/$*/final.gds $* runs/$*_route.png; fi

# Abstract and one timing view per corner of the routed partition, each in a session of its own
$(addprefix final-views-,$(BACK_PARTITIONS)): final-views-%: $$(call upstream,finish-%)
	$(call phys_env,$*) STAGE_CORNERS="SS TT FF" flow/stage.sh $* final_views $(BACK_COMMON) \
	  flow/config_$*.tcl flow/final_views.tcl constraints/$*.func.sdc $(BUILD)/$*/finish.stamp

# The top waits for both partitions' views
scan-rcu_top cts-rcu_top: $(call upstream,$(addprefix final-views-,$(BACK_PARTITIONS)))

$(addprefix backend-,$(BACK_PARTITIONS)): backend-%: final-views-%
backend-rcu_top: finish-rcu_top
backend: $(addprefix backend-,$(BACK_LEVELS))

# Full sign-off of one level; it takes a while, so start it in the background
$(addprefix signoff-,$(BACK_LEVELS)): signoff-%: $$(call upstream,backend-%)
	@status=0; signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_$*_full \
	  > $(BUILD)/signoff_$*_full.log 2>&1 || status=$$?; \
	tail -n 3 $(BUILD)/signoff_$*_full.log; exit $$status

# Routed layout picture: metal from M2 up over the cells' outlines
define ROUTE_IMAGE
import sys
import klayout.db as db
import klayout.lay as lay
gds, top, png = sys.argv[1:]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
colors = {20: 0x9ecae1, 30: 0x74c476, 40: 0xfd8d3c, 50: 0x9e9ac8, 60: 0xe6550d, 70: 0x636363}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    props.visible = props.source_layer in colors and props.source_datatype == 0
    if props.visible:
        props.fill_color = props.frame_color = colors[props.source_layer]
        props.dither_pattern = 1
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
scale = 900 / max(box.width(), box.height())
view.save_image(png, max(100, int(box.width() * scale)), max(100, int(box.height() * scale)))
endef
export ROUTE_IMAGE
