# ============================================================================
# bench_width.mk : bench run on the block built at scan width 4
# ============================================================================

CHECKS    ?= build/checks
PYTHON    ?= python3
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow

.PHONY: check-scan-width4 check-scan-width4-bad

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SCAN4_DIR     := $(CHECKS)/scan_width4
SCAN4_BAD_DIR := $(CHECKS)/scan_width4_bad
SCAN4_CASE    := tests/cases/scan_count_12bit.sed
SCAN4_BUILD_S := 300
SCAN4_RUN_S   := 120

# kit's sequential cells, for the clock gate that rtl/lmse_clock_gate.sv places
SCAN4_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Read from the sign-off inputs when a recipe expands them. A missing file
# or interpreter leaves them empty, which stops the recipe.
SCAN4_TOP    = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SCAN4_BENCH  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SCAN4_INC    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
SCAN4_RTL    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SCAN4_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SCAN4_MODELS = $(shell $(PYTHON) -c 'import tomllib; config = tomllib.load(open("signoff/dambulla_lmse.toml", "rb")); \
                 print(" ".join(model for macro in config["macro"] for model in macro["model"]))')

SCAN4_ARGS = +verilator+seed+1 +test=scan_load +scan_width=4 +period_ns=$(SCAN4_PERIOD)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# $(1) folder: rtl/ copied with the default SCAN_WIDTH of the top set to 4
define scan4_copy
	@for tool in $(PYTHON) $(VERILATOR) timeout; do \
	  command -v $$tool > /dev/null || { echo "CHECK scan width 4: $$tool not found"; exit 1; }; \
	done
	@test -n "$(SCAN4_TOP)" -a -n "$(SCAN4_RTL)" -a -n "$(SCAN4_BENCH)" -a -n "$(SCAN4_MODELS)" -a -n "$(SCAN4_PERIOD)" || \
	  { echo "CHECK scan width 4: design.json or signoff/dambulla_lmse.toml could not be read"; exit 1; }
	@for file in $(SCAN4_MODELS) $(SCAN4_CELLS); do \
	  test -f $$file || { echo "CHECK scan width 4: $$file not found"; exit 1; }; \
	done
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -i 's/^\(  parameter int SCAN_WIDTH = \)8,$$/\14,/' $(1)/rtl/dambulla_lmse.sv
	@test "$$(diff rtl/dambulla_lmse.sv $(1)/rtl/dambulla_lmse.sv | grep -c '^[<>]')" = 2 || \
	  { echo "CHECK scan width 4: the SCAN_WIDTH default of rtl/dambulla_lmse.sv was not the one line changed"; exit 1; }
endef

# $(1) folder: the bench built on the copy as the sign-off builds it, and
# run once, its log in run.log and its exit status in run.status
define scan4_build_run
	@echo "verilator: building the bench in $(1)"
	@timeout $(SCAN4_BUILD_S) $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j 2 --Mdir $(1)/obj -o bench --top-module $(SCAN4_TOP) \
	  $(addprefix -I,$(SCAN4_INC)) $(SCAN4_MODELS) $(SCAN4_CELLS) $(patsubst rtl/%,$(1)/rtl/%,$(SCAN4_RTL)) \
	  $(SCAN4_BENCH) > $(1)/build.log 2>&1 || \
	  { grep -E '%Error|Terminated' $(1)/build.log | head -20; echo "CHECK scan width 4: bench build failed or timed out ($(1)/build.log)"; exit 1; }
	@status=0; timeout $(SCAN4_RUN_S) $(1)/obj/bench $(SCAN4_ARGS) > $(1)/run.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/run.status
endef

# Verilator closes the log with report lines of its own, each led by '- '
scan4_last = grep -v -e '^- ' -e '^$$' $(1)/run.log | tail -1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-scan-width4:
	$(call scan4_copy,$(SCAN4_DIR))
	$(call scan4_build_run,$(SCAN4_DIR))
	@status=$$(cat $(SCAN4_DIR)/run.status); last=$$($(call scan4_last,$(SCAN4_DIR))); \
	if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SCAN4_DIR)/run.log; then \
	  grep -E "^NOTE" $(SCAN4_DIR)/run.log; \
	  echo "CHECK scan width 4: test=scan_load passes"; \
	else \
	  grep -E "^ERROR" $(SCAN4_DIR)/run.log | head -20; \
	  echo "CHECK scan width 4: test=scan_load failed (exit $$status, last line '$$last', $(SCAN4_DIR)/run.log)"; \
	  exit 1; \
	fi

# The old count must fail the run on SAVE_SCAN_CYCLES itself, never on a
# build error or a crash
check-scan-width4-bad:
	$(call scan4_copy,$(SCAN4_BAD_DIR))
	sed -i -f $(SCAN4_CASE) $(SCAN4_BAD_DIR)/rtl/lmse_scan.sv
	@! cmp -s rtl/lmse_scan.sv $(SCAN4_BAD_DIR)/rtl/lmse_scan.sv || \
	  { echo "CHECK scan width 4: $(SCAN4_CASE) changed nothing"; exit 1; }
	$(call scan4_build_run,$(SCAN4_BAD_DIR))
	@status=$$(cat $(SCAN4_BAD_DIR)/run.status); last=$$($(call scan4_last,$(SCAN4_BAD_DIR))); \
	grep -E "^ERROR" $(SCAN4_BAD_DIR)/run.log | head -5; \
	if [ "$$status" != 0 ] || [ "$$last" != "BENCH FAIL" ]; then \
	  echo "CHECK scan width 4: the 12-bit count run ended with exit $$status and '$$last', not BENCH FAIL"; exit 1; \
	fi; \
	grep -qE "^ERROR .*SAVE_SCAN_CYCLES (4095, lookups held back|saturated at 4095)" $(SCAN4_BAD_DIR)/run.log || \
	  { echo "CHECK scan width 4: the 12-bit count was not caught by the scan figure"; exit 1; }
	@echo "CHECK scan width 4: the 12-bit count fails test=scan_load"
