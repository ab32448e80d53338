# ============================================================================
# phys.mk : clock tree and cell share checks of a built stage
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/dambulla_lmse
OPENROAD  ?= openroad -no_init -no_splash -exit
export FLOW_HOME

.PHONY: check-clock check-clock-bad check-cells check-cells-bad

# ----------------------------------------------------------------------------
# Stage and parasitics
# ----------------------------------------------------------------------------

# The floorplan check defaults CHECK_STAGE to place, so these checks take
# it only from the command line or the environment and use final otherwise
PHYS_STAGE = $(if $(filter command line environment environment override,$(origin CHECK_STAGE)),$(CHECK_STAGE),final)
PHYS_DB    = $(BUILD_DIR)/$(PHYS_STAGE).odb
PHYS_OUT   = $(CHECKS)/$(PHYS_STAGE)
PHYS_BAD   = $(CHECKS)/bad-$(PHYS_STAGE)

# Routed stages are extracted, earlier ones estimated from placement
PHYS_PARASITICS = $(or $(CHECK_PARASITICS),$(if $(filter route final,$(PHYS_STAGE)),extract,placement))

PHYS_SHOW := ^(CHECK|FAIL|Error)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-clock: $(PHYS_DB)
	@mkdir -p $(PHYS_OUT)/clock
	set -o pipefail; CHECK_ODB=$< CHECK_PARASITICS=$(PHYS_PARASITICS) CHECK_OUT=$(PHYS_OUT)/clock \
	  $(OPENROAD) checks/clock_tree.tcl 2>&1 | tee $(PHYS_OUT)/clock/clock_tree.log | grep -E "$(PHYS_SHOW)"

check-cells: $(PHYS_DB)
	@mkdir -p $(PHYS_OUT)/cells
	set -o pipefail; CHECK_ODB=$< CHECK_OUT=$(PHYS_OUT)/cells \
	  $(OPENROAD) checks/cell_share.tcl 2>&1 | tee $(PHYS_OUT)/cells/cell_share.log | grep -E "$(PHYS_SHOW)"

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each run must fail with the named FAIL lines, and none may end in a
# Tcl error, so a crash never counts as a caught fault
check-clock-bad: $(PHYS_DB)
	@mkdir -p $(PHYS_BAD)
	CHECK_ODB=$< CHECK_BAD_ODB=$(PHYS_BAD)/clock_bad.odb $(OPENROAD) tests/cases/clock_bad.tcl \
	  > $(PHYS_BAD)/clock_bad.log 2>&1 || { tail -20 $(PHYS_BAD)/clock_bad.log; exit 1; }
	@grep "^bad case" $(PHYS_BAD)/clock_bad.log
	@for parasitics in placement extract; do \
	  if CHECK_ODB=$(PHYS_BAD)/clock_bad.odb CHECK_PARASITICS=$$parasitics CHECK_OUT=$(PHYS_BAD)/clock_$$parasitics \
	     $(OPENROAD) checks/clock_tree.tcl > $(PHYS_BAD)/clock_$$parasitics.log 2>&1; then \
	    echo "CHECK clock: the bad case passed with $$parasitics parasitics"; exit 1; \
	  fi; \
	done
	@if CHECK_ODB=tests/cases/clock_no_such.odb CHECK_PARASITICS=placement CHECK_OUT=$(PHYS_BAD)/clock_missing \
	   $(OPENROAD) checks/clock_tree.tcl > $(PHYS_BAD)/clock_missing.log 2>&1; then \
	  echo "CHECK clock: a missing database passed"; exit 1; \
	fi
	@grep -hE "^FAIL" $(PHYS_BAD)/clock_placement.log $(PHYS_BAD)/clock_extract.log $(PHYS_BAD)/clock_missing.log | cut -c1-160
	@delayed=$$(sed -n 's/^bad case: \(.*\) behind .*/\1/p' $(PHYS_BAD)/clock_bad.log | tr -d '\\'); \
	floating=$$(sed -n 's/^bad case: \(.*\) on an undriven net/\1/p' $(PHYS_BAD)/clock_bad.log | tr -d '\\'); \
	test -n "$$delayed" -a -n "$$floating" || { echo "CHECK clock: the bad case names no pins"; exit 1; }; \
	grep "^FAIL: " $(PHYS_BAD)/clock_placement.log | grep -qF "insertion limit, latest $$delayed " || \
	  { echo "CHECK clock: $$delayed is not the latest pin over the limit"; exit 1; }; \
	grep "^FAIL: " $(PHYS_BAD)/clock_placement.log | grep -qF "1 clock pins get no arrival of clk ($$floating)" || \
	  { echo "CHECK clock: $$floating is not reported unclocked"; exit 1; }; \
	grep -qE "^FAIL: skew [0-9.]+ ps exceeds 80 ps" $(PHYS_BAD)/clock_placement.log || \
	  { echo "CHECK clock: the skew miss is not reported"; exit 1; }; \
	grep -qE "^FAIL: extraction asked on a database with [0-9]+ of [0-9]+ signal nets unrouted" \
	  $(PHYS_BAD)/clock_extract.log || { echo "CHECK clock: extraction of unrouted nets is not refused"; exit 1; }; \
	grep -qE "^FAIL: cannot read tests/cases/clock_no_such.odb" $(PHYS_BAD)/clock_missing.log || \
	  { echo "CHECK clock: a missing database is not reported"; exit 1; }; \
	! grep -E "^Error" $(PHYS_BAD)/clock_placement.log $(PHYS_BAD)/clock_extract.log $(PHYS_BAD)/clock_missing.log || \
	  { echo "CHECK clock: the check crashed on the bad case"; exit 1; }
	@echo "CHECK clock: the bad case fails on delay, skew, unclocked pin, unrouted extraction and missing input"

check-cells-bad: $(PHYS_DB)
	@mkdir -p $(PHYS_BAD)
	CHECK_ODB=$< CHECK_BAD_ODB=$(PHYS_BAD)/cells_bad.odb $(OPENROAD) tests/cases/cells_bad.tcl \
	  > $(PHYS_BAD)/cells_bad.log 2>&1 || { tail -20 $(PHYS_BAD)/cells_bad.log; exit 1; }
	@grep "^bad case" $(PHYS_BAD)/cells_bad.log
	@if CHECK_ODB=$(PHYS_BAD)/cells_bad.odb CHECK_OUT=$(PHYS_BAD)/cells_pattern CHECK_HOLD_PATTERN='fixhold_*' \
	   CHECK_MAX_UTIL=50 $(OPENROAD) checks/cell_share.tcl > $(PHYS_BAD)/cells_pattern.log 2>&1; then \
	  echo "CHECK cells: the bad case passed"; exit 1; \
	fi
	@if CHECK_ODB=$(PHYS_BAD)/cells_bad.odb CHECK_OUT=$(PHYS_BAD)/cells_names \
	   $(OPENROAD) checks/cell_share.tcl > $(PHYS_BAD)/cells_names.log 2>&1; then \
	  echo "CHECK cells: the bad case passed without a hold pattern"; exit 1; \
	fi
	@if CHECK_ODB=$(PHYS_BAD)/cells_bad.odb CHECK_OUT=$(PHYS_BAD)/cells_limit CHECK_MAX_UTIL=most \
	   $(OPENROAD) checks/cell_share.tcl > $(PHYS_BAD)/cells_limit.log 2>&1; then \
	  echo "CHECK cells: an unreadable utilization limit passed"; exit 1; \
	fi
	@if CHECK_ODB=tests/cases/cells_no_such.odb CHECK_OUT=$(PHYS_BAD)/cells_missing \
	   $(OPENROAD) checks/cell_share.tcl > $(PHYS_BAD)/cells_missing.log 2>&1; then \
	  echo "CHECK cells: a missing database passed"; exit 1; \
	fi
	@grep -hE "^FAIL" $(PHYS_BAD)/cells_pattern.log $(PHYS_BAD)/cells_names.log \
	  $(PHYS_BAD)/cells_limit.log $(PHYS_BAD)/cells_missing.log | cut -c1-160
	@for pattern in "^FAIL: hold cells take [0-9.]+% of the cell area" "^FAIL: SLVT cells are [0-9.]+% of the cells" \
	                "^FAIL: utilization [0-9.]+% is over 50%"; do \
	  grep -qE "$$pattern" $(PHYS_BAD)/cells_pattern.log || { echo "CHECK cells: the bad case passed '$$pattern'"; exit 1; }; \
	done
	@group=$$(sed -n 's/^bad case: \([0-9]*\) HB4xp67 cells named fixhold_.*/\1/p' $(PHYS_BAD)/cells_bad.log); \
	with=$$(sed -n 's/^CHECK cells: hold cells .*, \([0-9]*\) cells, .*/\1/p' $(PHYS_BAD)/cells_pattern.log); \
	without=$$(sed -n 's/^CHECK cells: hold cells .*, \([0-9]*\) cells, .*/\1/p' $(PHYS_BAD)/cells_names.log); \
	test -n "$$group" -a -n "$$with" -a -n "$$without" && test $$((with - without)) -eq $$group || \
	  { echo "CHECK cells: CHECK_HOLD_PATTERN added '$$with' less '$$without' hold cells, not $$group"; exit 1; }
	@grep -qE "^FAIL: SLVT cells are" $(PHYS_BAD)/cells_names.log || { echo "CHECK cells: SLVT miss lost"; exit 1; }
	@grep -qE "^FAIL: CHECK_MAX_UTIL 'most' is not a percentage" $(PHYS_BAD)/cells_limit.log || \
	  { echo "CHECK cells: an unreadable utilization limit is not reported"; exit 1; }
	@grep -qE "^FAIL: cannot read tests/cases/cells_no_such.odb" $(PHYS_BAD)/cells_missing.log || \
	  { echo "CHECK cells: a missing database is not reported"; exit 1; }
	@! grep -E "^Error" $(PHYS_BAD)/cells_*.log || { echo "CHECK cells: the check crashed on the bad case"; exit 1; }
	@echo "CHECK cells: the bad case fails on hold area, SLVT share, utilization, limit and missing input"
