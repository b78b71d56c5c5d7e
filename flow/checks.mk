# Own checks that sign-off does not make: scan flush, reset X-check, flat timing, targets
# Each check fails when it cannot run, and each has a selftest that must see it fail.

CHECK_LEVELS := rcu_bank rcu_sample rcu_top
CHECK_SCRATCH := $(BUILD)/scratch_checks

.PHONY: own-checks own-checks-selftest scan-flush reset-xcheck flat-timing flat-timing-1000 check-targets
.PHONY: scan-flush-selftest reset-xcheck-selftest flat-timing-selftest flat-timing-gates-selftest check-targets-selftest
.PHONY: flat-timing-prepare
.PHONY: $(addprefix scan-flush-,$(CHECK_LEVELS))

# Every check runs even after another failed, and the last line counts them
OWN_CHECKS := scan-flush reset-xcheck flat-timing flat-timing-1000 check-targets
OWN_SELFTESTS := scan-flush-selftest reset-xcheck-selftest flat-timing-selftest flat-timing-gates-selftest \
  check-targets-selftest

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-checks-selftest:
	@passed=0; failed=0; \
	for selftest in $(OWN_SELFTESTS); do \
	  if $(MAKE) --no-print-directory $$selftest; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks-selftest: $$selftest failed"; fi; \
	done; \
	echo "own-checks-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Scan flush on each level's stitched netlist
$(addprefix scan-flush-,$(CHECK_LEVELS)): scan-flush-%:
	python3 scripts/scan_flush.py $*

# The three levels run side by side, one process each
scan-flush:
	@mkdir -p $(CHECK_SCRATCH)
	@pids=""; \
	for level in $(CHECK_LEVELS); do \
	  python3 scripts/scan_flush.py $$level > $(CHECK_SCRATCH)/scan_flush_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done; \
	failed=0; \
	for level in $(CHECK_LEVELS); do \
	  cat $(CHECK_SCRATCH)/scan_flush_$$level.log; \
	  grep -q "^scan-flush: PASS $$level" $(CHECK_SCRATCH)/scan_flush_$$level.log || failed=$$((failed + 1)); \
	done; \
	echo "scan-flush: $$failed of $(words $(CHECK_LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]

# The flush must fail on the bank netlist with one scan flop's SE tied low
scan-flush-selftest:
	python3 scripts/scan_flush.py rcu_bank --work $(CHECK_SCRATCH)/selftest_flush_good
	@mkdir -p $(CHECK_SCRATCH)/selftest_flush_bad
	@awk 'BEGIN {done = 0} \
	  /^ SDFH/ && !done {inside = 1} \
	  inside && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); inside = 0; done = 1} \
	  {print} END {exit !done}' \
	  $(CHECK_SCRATCH)/selftest_flush_good/rcu_bank.v > $(CHECK_SCRATCH)/selftest_flush_bad/rcu_bank_se_low.v
	@if python3 scripts/scan_flush.py rcu_bank --work $(CHECK_SCRATCH)/selftest_flush_bad \
	    --netlist $(CHECK_SCRATCH)/selftest_flush_bad/rcu_bank_se_low.v > $(CHECK_SCRATCH)/selftest_flush_bad.log 2>&1; then \
	  echo "scan-flush-selftest: a chain with a flop out of shift passed"; exit 1; fi
	@grep "SCAN FLUSH MISMATCH" $(CHECK_SCRATCH)/selftest_flush_bad.log | head -n 3
	@grep "scan-flush: FAIL" $(CHECK_SCRATCH)/selftest_flush_bad.log
	@echo "scan-flush-selftest: the flush fails on a flop out of shift, as it must"

# Four-state reset run on the RTL and each level's netlist
reset-xcheck:
	python3 scripts/reset_xcheck.py

# The run must fail on a bank whose response valid is not reset
reset-xcheck-selftest:
	@mkdir -p $(CHECK_SCRATCH)/selftest_xcheck
	@awk 'BEGIN {done = 0} /^[ \t]*rsp_valid <= 1.b0;/ && !done {done = 1; next} {print} END {exit !done}' \
	  rtl/rcu_bank.v > $(CHECK_SCRATCH)/selftest_xcheck/rcu_bank_no_reset.v
	@if python3 scripts/reset_xcheck.py --work $(CHECK_SCRATCH)/selftest_xcheck \
	    --replace rcu_bank=$(CHECK_SCRATCH)/selftest_xcheck/rcu_bank_no_reset.v > $(CHECK_SCRATCH)/selftest_xcheck.log 2>&1; then \
	  echo "reset-xcheck-selftest: an unreset valid passed"; exit 1; fi
	@grep "RESET XCHECK UNKNOWN" $(CHECK_SCRATCH)/selftest_xcheck.log | head -n 3
	@echo "reset-xcheck-selftest: the run fails on an unreset valid, as it must"

# Flat timing: each level's netlist and parasitics, then one sta session per corner and mode.
# FLAT_REVISION=1000 times the ECO databases against the 1,000 ps constraints in a folder of its own.
FLAT_REVISION := 1040
FLAT_WORK := $(CHECK_SCRATCH)/flat_timing$(if $(filter 1000,$(FLAT_REVISION)),_1000)
FLAT_RUNS := SS.func SS.shift FF.func FF.shift

flat-timing-prepare:
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/*.source
	@failed=0; pids=""; \
	for level in $(CHECK_LEVELS); do \
	  FLAT_STEP=prepare FLAT_WORK=$(FLAT_WORK) FLAT_REVISION=$(FLAT_REVISION) LEVEL=$$level \
	    timeout 1800 openroad -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
	    > $(FLAT_WORK)/prepare_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^flat-timing" $(FLAT_WORK)/prepare_*.log; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL a level could not be prepared, logs in $(FLAT_WORK)"; exit 1; fi

flat-timing: flat-timing-prepare
	@pids=""; \
	for run in $(FLAT_RUNS); do \
	  FLAT_STEP=time FLAT_WORK=$(FLAT_WORK) FLAT_REVISION=$(FLAT_REVISION) CORNER=$${run%.*} MODE=$${run#*.} \
	    timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/time_$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  log=$(FLAT_WORK)/time_$$run.log; \
	  grep -h "^flat-timing: \(NOTE\|RESULT\|FAIL\)" $$log | sort -u || true; \
	  grep -q "^flat-timing: PASS" $$log || { failed=$$((failed + 1)); echo "flat-timing: FAIL $$run, log in $$log"; }; \
	done; \
	echo "flat-timing: $$failed of $(words $(FLAT_RUNS)) corner and mode runs failed at $(FLAT_REVISION) ps"; \
	[ $$failed -eq 0 ]

flat-timing-1000:
	@$(MAKE) --no-print-directory flat-timing FLAT_REVISION=1000

# Flat timing must fail on the func constraints with the clk period cut to 700 ps
flat-timing-selftest: flat-timing-prepare
	@sed 's/^set clk_period 1040$$/set clk_period 700/' constraints/rcu_top.func.sdc > $(FLAT_WORK)/rcu_top.tight.sdc
	@grep -q "^set clk_period 700$$" $(FLAT_WORK)/rcu_top.tight.sdc
	@if FLAT_STEP=time FLAT_WORK=$(FLAT_WORK) FLAT_REVISION=$(FLAT_REVISION) CORNER=SS MODE=func FLAT_SDC=$(FLAT_WORK)/rcu_top.tight.sdc \
	    timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/selftest.log 2>&1; then \
	  echo "flat-timing-selftest: a 700 ps clock passed"; exit 1; fi
	@grep "^flat-timing: RESULT SS func setup" $(FLAT_WORK)/selftest.log
	@grep "^flat-timing: FAIL SS func has negative slack" $(FLAT_WORK)/selftest.log
	@echo "flat-timing-selftest: flat timing fails on a clock it cannot meet, as it must"

# Shift timing must fail on the kit's SEQ Liberty as installed, whose ICG arcs pass no clock
# through a gate that scan_en holds open
flat-timing-gates-selftest: flat-timing-prepare
	@if FLAT_STEP=time FLAT_WORK=$(FLAT_WORK) FLAT_REVISION=$(FLAT_REVISION) CORNER=SS MODE=shift FLAT_KIT_SEQ=1 \
	    timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/selftest_gates.log 2>&1; then \
	  echo "flat-timing-gates-selftest: shift timing with the kit's ICG arcs passed"; exit 1; fi
	@grep "^flat-timing: RESULT SS shift registers:" $(FLAT_WORK)/selftest_gates.log
	@grep "^flat-timing: FAIL SS shift: .* register clock pins see no clock" $(FLAT_WORK)/selftest_gates.log
	@echo "flat-timing-gates-selftest: flat timing fails when a held-open clock gate passes no clock, as it must"

# Targets: the floorplan check on each placed database, then Vt shares, cells and M7 on the latest ones
TARGET_WORK := $(CHECK_SCRATCH)/targets

check-targets:
	@mkdir -p $(TARGET_WORK)
	@rm -f $(TARGET_WORK)/*.cells
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level DB=$(BUILD)/$$level/place.odb timeout 1800 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(TARGET_WORK)/floorplan_$$level.log 2>&1 || failed=$$((failed + 1)); \
	  awk '/^check-floorplan/ && !/FAIL/ {print} /^check-floorplan: FAIL/ && ++fails <= 10 {print} \
	    END {if (fails > 10) print "check-floorplan: and " fails - 10 " more FAIL lines"}' $(TARGET_WORK)/floorplan_$$level.log; \
	  grep -q "^check-floorplan: .*\(PASS\|failed of\)" $(TARGET_WORK)/floorplan_$$level.log \
	    || echo "check-targets: FAIL the floorplan check of $$level gave no verdict, log in $(TARGET_WORK)/floorplan_$$level.log"; \
	  TARGET_STEP=level TARGET_WORK=$(TARGET_WORK) LEVEL=$$level timeout 1800 openroad -no_init -no_splash -exit scripts/check_targets.tcl \
	    > $(TARGET_WORK)/targets_$$level.log 2>&1 || failed=$$((failed + 1)); \
	  grep -h "^check-targets" $(TARGET_WORK)/targets_$$level.log || echo "check-targets: FAIL no output for $$level"; \
	done; \
	TARGET_STEP=total TARGET_WORK=$(TARGET_WORK) timeout 600 openroad -no_init -no_splash -exit scripts/check_targets.tcl \
	  > $(TARGET_WORK)/total.log 2>&1 || failed=$$((failed + 1)); \
	grep -h "^check-targets" $(TARGET_WORK)/total.log || echo "check-targets: FAIL no output for the total"; \
	echo "check-targets: $$failed failed of $(words $(CHECK_LEVELS)) floorplan checks, $(words $(CHECK_LEVELS)) level checks and the total"; \
	[ $$failed -eq 0 ]

# The target check must fail on the top with a wire, a via and a patch planted on reserved M7 tracks
check-targets-selftest:
	@mkdir -p $(TARGET_WORK)/selftest
	GOOD_DB=$(BUILD)/rcu_top/place.odb BAD_DB=$(TARGET_WORK)/selftest/rcu_top_m7.odb \
	  openroad -no_init -no_splash -exit scripts/check_targets.selftest.tcl > $(TARGET_WORK)/selftest/plant.log 2>&1
	@if TARGET_STEP=level TARGET_WORK=$(TARGET_WORK)/selftest LEVEL=rcu_top TARGET_DB=$(TARGET_WORK)/selftest/rcu_top_m7.odb \
	    openroad -no_init -no_splash -exit scripts/check_targets.tcl > $(TARGET_WORK)/selftest/check.log 2>&1; then \
	  echo "check-targets-selftest: a wire on a reserved M7 track passed"; exit 1; fi
	@grep "reaches reserved track 302" $(TARGET_WORK)/selftest/check.log | head -n 1
	@grep "reaches reserved track 305" $(TARGET_WORK)/selftest/check.log
	@grep "an M7 patch .* reaches reserved track 308" $(TARGET_WORK)/selftest/check.log
	@echo "check-targets-selftest: the check fails on a wire, a via and a router's patch on reserved M7 tracks, as it must"
