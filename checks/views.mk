# ============================================================================
# views.mk : hand-off timing views read back in a top level
# ============================================================================

STA       ?= sta -no_init -no_splash -exit
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_OUT ?= $(CHECKS)/views
VIEWS_LIB := $(VIEWS_DIR)/dambulla_lmse_ss.lib

.PHONY: check-views check-views-bad

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The Liberty views in a top level, and the netlist, SPEF and stand-alone
# SDC of the func mode, each against the block at both corners. A run
# passes only on its PASS line, so a Tcl error is never a pass.
check-views: $(VIEWS_LIB)
	@mkdir -p $(VIEWS_OUT)
	@failed=0; \
	for corner in ss ff; do \
	  for script in views_timing views_sdc; do \
	    log=$(VIEWS_OUT)/$${script}_$$corner.log; \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) CHECK_OUT=$(VIEWS_OUT) \
	      $(STA) checks/$$script.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(CHECK|FAIL|Error)" $$log; \
	    grep -qE "^CHECK [a-z]+: [A-Z]+ PASS" $$log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# The damaged SS views must fail on the three moved arcs and nothing else,
# the SDC without input drivers on hold, and missing views must fail as
# well, never on a crash
check-views-bad: $(VIEWS_LIB)
	@mkdir -p $(VIEWS_OUT)/bad
	VIEWS_DIR=$(VIEWS_DIR) BAD_DIR=$(VIEWS_OUT)/bad $(STA) tests/cases/views_bad_model.tcl \
	  > $(VIEWS_OUT)/bad/damage.log 2>&1 || { cat $(VIEWS_OUT)/bad/damage.log; exit 1; }
	@grep "^bad case" $(VIEWS_OUT)/bad/damage.log
	@! grep -E "^(FAIL|Error)" $(VIEWS_OUT)/bad/damage.log
	@if VIEW_CORNER=ss VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODELS=$(VIEWS_OUT)/bad CHECK_OUT=$(VIEWS_OUT)/bad \
	   $(STA) checks/views_timing.tcl > $(VIEWS_OUT)/bad/views_ss.log 2>&1; then \
	  echo "CHECK views: the damaged views passed"; exit 1; \
	fi
	@if VIEW_CORNER=ss VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODELS=tests/cases/views_no_such CHECK_OUT=$(VIEWS_OUT)/bad \
	   $(STA) checks/views_timing.tcl > $(VIEWS_OUT)/bad/views_missing.log 2>&1; then \
	  echo "CHECK views: missing views passed"; exit 1; \
	fi
	sed -f tests/cases/views_bad_sdc.sed $(VIEWS_DIR)/dambulla_lmse.func.sdc > $(VIEWS_OUT)/bad/dambulla_lmse.func.sdc
	@! cmp -s $(VIEWS_DIR)/dambulla_lmse.func.sdc $(VIEWS_OUT)/bad/dambulla_lmse.func.sdc || \
	  { echo "CHECK views: the SDC case changed nothing"; exit 1; }
	@if VIEW_CORNER=ss VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_OUT)/bad/dambulla_lmse.func.sdc CHECK_OUT=$(VIEWS_OUT)/bad \
	   $(STA) checks/views_sdc.tcl > $(VIEWS_OUT)/bad/sdc_ss.log 2>&1; then \
	  echo "CHECK views: the SDC without input drivers passed"; exit 1; \
	fi
	@grep -h "^FAIL" $(VIEWS_OUT)/bad/views_ss.log $(VIEWS_OUT)/bad/views_missing.log | cut -c1-160
	@grep -h "^FAIL: \(hold WNS\|[0-9]* checks\)" $(VIEWS_OUT)/bad/sdc_ss.log
	@for pattern in "^FAIL: lkup_req_valid setup: .* -[0-9.]+ ps$$" "^FAIL: cfg_req_valid hold: .* \+[0-9.]+ ps$$" \
	                "^FAIL: axi_bready hold: .* \+[0-9.]+ ps$$" "^FAIL: 3 port checks differ"; do \
	  grep -qE "$$pattern" $(VIEWS_OUT)/bad/views_ss.log || { echo "CHECK views: the bad case lacks '$$pattern'"; exit 1; }; \
	done
	@grep -qE "^FAIL: cannot read tests/cases/views_no_such/" $(VIEWS_OUT)/bad/views_missing.log || \
	  { echo "CHECK views: missing views are not reported"; exit 1; }
	@grep -qE "^FAIL: hold WNS: block [0-9.]+ ps, views -?[0-9.]+ ps$$" $(VIEWS_OUT)/bad/sdc_ss.log || \
	  { echo "CHECK views: the SDC without input drivers does not fail on hold"; exit 1; }
	@! grep -E "^Error" $(VIEWS_OUT)/bad/views_ss.log $(VIEWS_OUT)/bad/views_missing.log $(VIEWS_OUT)/bad/sdc_ss.log || \
	  { echo "CHECK views: the check crashed on the bad case"; exit 1; }
	@echo "CHECK views: the damaged views fail on a setup check, a hold check and a hold launch," \
	  "the SDC without input drivers on hold, and missing views fail"
