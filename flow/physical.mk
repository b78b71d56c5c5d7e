# Physical flow through placement

PHYS_LEVELS := rcu_bank rcu_sample rcu_top
PHYS_PARTITIONS := rcu_bank rcu_sample
PHYS_COMMON := flow/stage.sh flow/common.tcl
KLAYOUT ?= klayout

.PHONY: $(foreach stage,floorplan pdn place views check-floorplan,$(addprefix $(stage)-,$(PHYS_LEVELS)))
.PHONY: physical check-floorplan check-floorplan-selftest check-floorplan-selftest-bank check-floorplan-selftest-top ci-place-bank

# A level may be run on another netlist, e.g. make place-rcu_bank NETLIST_rcu_bank=build/scratch/x.v
phys_netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth.v)
phys_env = NETLIST=$(call phys_netlist,$(1)) SDC=constraints/$(1).func.sdc

# The sampling partition is as wide as a bank row and faces the banks' response pins,
# and the top is built from the partitions' views
floorplan_inputs_rcu_bank :=
floorplan_inputs_rcu_sample := $(BUILD)/rcu_bank/outline.txt $(BUILD)/rcu_bank/response_pins.txt flow/config_rcu_top.tcl
floorplan_inputs_rcu_top := $(foreach block,$(PHYS_PARTITIONS),$(BUILD)/$(block)/views.stamp $(BUILD)/$(block)/outline.txt)

# The top's channels are kept free of logic in placement
place_inputs_rcu_top := flow/place_rcu_top.tcl

floorplan-rcu_sample: floorplan-rcu_bank
floorplan-rcu_top: views-rcu_bank views-rcu_sample

.SECONDEXPANSION:
$(addprefix floorplan-,$(PHYS_LEVELS)): floorplan-%: $$(call phys_netlist,$$*)
	$(call phys_env,$*) flow/stage.sh $* floorplan \
	  $(PHYS_COMMON) flow/config_$*.tcl flow/floorplan.tcl flow/floorplan_$*.tcl flow/pins_$*.tcl $(floorplan_inputs_$*)

$(addprefix pdn-,$(PHYS_LEVELS)): pdn-%: floorplan-%
	$(call phys_env,$*) flow/stage.sh $* pdn $(PHYS_COMMON) flow/config_$*.tcl flow/pdn.tcl \
	  $(BUILD)/$*/floorplan.stamp

$(addprefix place-,$(PHYS_LEVELS)): place-%: pdn-%
	$(call phys_env,$*) flow/stage.sh $* place $(PHYS_COMMON) flow/config_$*.tcl flow/place.tcl \
	  flow/pins_$*.tcl constraints/$*.func.sdc $(BUILD)/$*/pdn.stamp $(place_inputs_$*)
	@cat $(BUILD)/$*/reports/place_summary.txt
	@if [ ! runs/$*_place.png -nt $(BUILD)/$*/place.stamp ]; then \
	  $(KLAYOUT) -zz -rd box_file=$(BUILD)/$*/place_boxes.txt -rd png_file=runs/$*_place.png \
	    -r flow/layout_image.py; fi

# Abstract and one timing view per corner, each corner in a session of its own
$(addprefix views-,$(PHYS_PARTITIONS)): views-%: place-%
	$(call phys_env,$*) STAGE_CORNERS="SS TT FF" flow/stage.sh $* views $(PHYS_COMMON) \
	  flow/config_$*.tcl flow/views.tcl constraints/$*.func.sdc $(BUILD)/$*/place.stamp

physical: $(addprefix place-,$(PHYS_LEVELS))

# Floorplan rules on the placed databases
$(addprefix check-floorplan-,$(PHYS_LEVELS)): check-floorplan-%: place-%
	LEVEL=$* DB=$(BUILD)/$*/place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(addprefix check-floorplan-,$(PHYS_LEVELS))

# The check must fail on a bank with one voxel macro flipped, one scan enable
# inverted and two response pins swapped, and on a top 3% too wide
# The bank half runs in CI; the top half needs the placed top
check-floorplan-selftest: check-floorplan-selftest-bank check-floorplan-selftest-top

check-floorplan-selftest-bank: place-rcu_bank
	@mkdir -p $(BUILD)/scratch_phys
	DB=$(BUILD)/rcu_bank/place.odb BAD_DB=$(BUILD)/scratch_phys/rcu_bank_flipped.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_flip.tcl > $(BUILD)/scratch_phys/selftest_flip.log 2>&1
	@if LEVEL=rcu_bank DB=$(BUILD)/scratch_phys/rcu_bank_flipped.odb \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/scratch_phys/selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a flipped macro"; exit 1; fi
	@grep "^check-floorplan: FAIL rcu_bank macro .*R0" $(BUILD)/scratch_phys/selftest.log
	@grep "^check-floorplan: FAIL rcu_bank scan: 1 scan or gate cells with SE off scan_en" $(BUILD)/scratch_phys/selftest.log
	@grep "^check-floorplan: FAIL rcu_bank pins: response pin rsp_ok out of order" $(BUILD)/scratch_phys/selftest.log
	@echo "check-floorplan-selftest-bank: the check fails on a flipped macro, an inverted scan enable and swapped response pins, as it must"

check-floorplan-selftest-top: place-rcu_top
	@mkdir -p $(BUILD)/scratch_phys
	DB=$(BUILD)/rcu_top/place.odb BAD_DB=$(BUILD)/scratch_phys/rcu_top_stretched.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_stretch.tcl > $(BUILD)/scratch_phys/selftest_stretch.log 2>&1
	@if LEVEL=rcu_top DB=$(BUILD)/scratch_phys/rcu_top_stretched.odb \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/scratch_phys/selftest_top.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a top 3% too wide"; exit 1; fi
	@grep "^check-floorplan: FAIL rcu_top outline: aspect" $(BUILD)/scratch_phys/selftest_top.log
	@echo "check-floorplan-selftest-top: the check fails on a stretched top, as it must"

# CI: the bank through global placement, failing on loose constraints, bad macros or supplies
ci-place-bank: pdn-rcu_bank
	@mkdir -p $(BUILD)/rcu_bank/logs
	LEVEL=rcu_bank BUILD_DIR=$(BUILD)/rcu_bank FLOW_DIR=flow SDC=constraints/rcu_bank.func.sdc \
	  openroad -no_init -no_splash -threads 4 -exit flow/ci_place.tcl > $(BUILD)/rcu_bank/logs/ci_place.log 2>&1 \
	  || { grep -E "^ci-place|ERROR" $(BUILD)/rcu_bank/logs/ci_place.log; exit 1; }
	@grep "^ci-place" $(BUILD)/rcu_bank/logs/ci_place.log
