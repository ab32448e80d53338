# ============================================================================
# eco1.mk : functional ECO 1 on the signed-off layout of release 1.0
# ============================================================================
#
# The frozen sources in rtl/ and tb/ stay as release 1.0 built them. The
# ECO's sources are a copy of them with eco/eco1/rtl.patch and
# eco/eco1/tb.patch applied, in $(ECO1_SRC). Its layout starts from the
# frozen design's final database and is built in $(ECO1_BUILD).

ECO1       := eco/eco1
ECO1_SRC   := build/eco1/src
ECO1_BUILD := build/$(DESIGN)_eco1
ECO1_LOGS  := $(ECO1_BUILD)/logs

.PHONY: eco1-src eco1-diff

# The copy is made afresh in a scratch folder, and a file is replaced only
# when its content differs, so later content stamps see real changes alone
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	@cp -r rtl tb $(ECO1_SRC).new/
	@cd $(ECO1_SRC).new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO1)/rtl.patch && \
	  patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO1)/tb.patch
	@cd $(ECO1_SRC).new && for f in $$(find rtl tb -type f); do \
	  mkdir -p $(CURDIR)/$(ECO1_SRC)/$$(dirname $$f); \
	  cmp -s $$f $(CURDIR)/$(ECO1_SRC)/$$f || cp $$f $(CURDIR)/$(ECO1_SRC)/$$f; \
	done
	@rm -rf $(ECO1_SRC).new
	@echo "eco1: sources in $(ECO1_SRC)"

# For development: the patches are written again from an edited copy
eco1-diff:
	$(ECO1)/make_patch.sh rtl $(ECO1_SRC)/rtl > $(ECO1)/rtl.patch
	$(ECO1)/make_patch.sh tb $(ECO1_SRC)/tb > $(ECO1)/tb.patch

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

ECO1_GUARD    := $(ECO1_SRC)/rtl/lmse_write_guard.sv
ECO1_START    := $(BUILD_DIR)/final.odb
ECO1_SYNTH_IN := $(ECO1_GUARD) $(BUILD_DIR)/synth.v $(ECO1)/synth_guard.tcl $(ECO1)/join_reference.py \
                 $(ECO1)/eco1_bind.txt $(BLOCK)/setup.tcl
ECO1_PATCH_IN := $(ECO1_START) $(BUILD_DIR)/eco.spef $(ECO1)/patch.tcl $(ECO1)/eco1_patch.v $(ECO1)/eco1_bind.txt \
                 $(ECO1)/eco1_place.txt \
                 $(SETUP) $(LIB)/timing.tcl $(LIB)/eco.tcl $(SDC)
ECO1_ROUTE_IN := $(ECO1_BUILD)/eco_repair.odb $(BLOCK)/eco_route.tcl $(BLOCK)/eco_splice.tcl $(ECO1)/widen.tcl \
                 $(SETUP) $(LIB)/eco.tcl
ECO1_FINAL_IN := $(ECO1_BUILD)/route/eco.odb $(BLOCK)/final.tcl $(SETUP)
ECO1_GDS_IN   := $(ECO1_BUILD)/final.odb flow/gds.sh
ECO1_VIEWS_IN := $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(BLOCK)/views.tcl $(BLOCK)/views_timing.tcl \
                 $(BLOCK)/views_sdc.tcl $(BLOCK)/views_libs.tcl $(SETUP) $(SDC) constraints/$(DESIGN).shift.sdc

define eco1_stamp
$(ECO1_BUILD)/$(1).stamp: $(2) FORCE | $(ECO1_LOGS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(ECO1_LOGS):
	mkdir -p $@ $(ECO1_BUILD)/reports

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: eco1 eco1-synth eco1-gds eco1-views

eco1:       $(ECO1_BUILD)/final.odb
eco1-synth: $(ECO1_BUILD)/synth.v
eco1-gds:   $(ECO1_BUILD)/final.gds
eco1-views: $(ECO1_BUILD)/views/$(DESIGN)_ss.lib

ECO1_ENV := BUILD_DIR=$(ECO1_BUILD)

define eco1_run
	$(ECO1_ENV) $(1) > $(ECO1_LOGS)/$(2).log 2>&1 || { tail -20 $(ECO1_LOGS)/$(2).log; exit 1; }
	@grep -E "$(3)" $(ECO1_LOGS)/$(2).log || true
endef

$(eval $(call eco1_stamp,synth,$(ECO1_SYNTH_IN)))
$(eval $(call eco1_stamp,patch,$(ECO1_PATCH_IN)))
$(eval $(call eco1_stamp,route,$(ECO1_ROUTE_IN)))
$(eval $(call eco1_stamp,final,$(ECO1_FINAL_IN)))
$(eval $(call eco1_stamp,gds,$(ECO1_GDS_IN)))
$(eval $(call eco1_stamp,views,$(ECO1_VIEWS_IN)))

$(ECO1_GUARD): $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO1)/rtl.patch $(ECO1)/tb.patch
	$(MAKE) --no-print-directory eco1-src

# The reference netlist of the equivalence proof: the write guard through
# the block's synthesis steps, joined with release 1.0's synthesis. A
# synthesis of the whole patched copy maps both CRC-32C engines into other
# XOR trees, whose next states the sign-off prover left undecided (64
# registers); the reason is in the ECO's run record.
$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.stamp
	$(call eco1_run,GUARD_FILE=$(ECO1_GUARD) GUARD_OUT=$(ECO1_BUILD)/guard.v TMPDIR=/tmp \
	  $(YOSYS) -c $(ECO1)/synth_guard.tcl,synth_guard,Chip area)
	$(call eco1_run,$(PYTHON) $(ECO1)/join_reference.py --frozen $(BUILD_DIR)/synth.v \
	  --patched $(ECO1_BUILD)/guard.v --bind $(ECO1)/eco1_bind.txt --out $@,join_reference,^(reference|FAIL))

# The gates put into the frozen final database, then routing of their nets
# alone with every other net held, and the fill and final views
$(ECO1_BUILD)/eco_repair.odb: $(ECO1_BUILD)/patch.stamp
	$(call eco1_run,ECO1_START=$(ECO1_START) $(OPENROAD) $(ECO1)/patch.tcl,patch,^(eco1|FAIL)|eco1_placed)

# Routing works on copies in route/. When the splice's check finds markers
# between the change's nets and held ones, those held nets are freed and
# routed with the change in the next round, three rounds at most.
ECO1_ROUTE := $(ECO1_BUILD)/route

$(ECO1_ROUTE)/eco.odb: $(ECO1_BUILD)/route.stamp
	rm -rf $(ECO1_ROUTE) && mkdir -p $(ECO1_ROUTE)/reports
	cp $(addprefix $(ECO1_BUILD)/,eco_before.def eco_nets.txt eco_repair.odb eco_repair.def) $(ECO1_ROUTE)/
	@for round in 1 2 3; do \
	  log=$(ECO1_LOGS)/eco_route_$$round.log; \
	  BUILD_DIR=$(ECO1_ROUTE) $(OPENROAD) $(BLOCK)/eco_route.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E "^(eco|FAIL)" $$log; \
	  log=$(ECO1_LOGS)/eco_splice_$$round.log; \
	  if BUILD_DIR=$(ECO1_ROUTE) $(OPENROAD) $(BLOCK)/eco_splice.tcl > $$log 2>&1; then \
	    grep -E "^(eco|FAIL)" $$log; cp $$log $(ECO1_LOGS)/eco_splice.log; exit 0; \
	  fi; \
	  grep -E "^(eco|FAIL)" $$log; \
	  grep -qE "^FAIL: [0-9]+ markers on the ECO's nets" $$log || { tail -20 $$log; exit 1; }; \
	  test $$round -lt 3 || { echo "FAIL: markers on the change's nets after three routing rounds"; exit 1; }; \
	  log=$(ECO1_LOGS)/widen_$$round.log; \
	  BUILD_DIR=$(ECO1_ROUTE) $(OPENROAD) $(ECO1)/widen.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E "^(eco1|FAIL)" $$log; \
	done

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.stamp
	$(call eco1_run,FINAL_INPUT=route/eco $(OPENROAD) $(BLOCK)/final.tcl,final,^(final|FAIL))

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/gds.stamp
	$(call eco1_run,flow/gds.sh $(ECO1_BUILD) $@,gds,^(gds|FAIL))

$(ECO1_BUILD)/views/$(DESIGN)_ss.lib: $(ECO1_BUILD)/views.stamp
	$(call eco1_run,VIEW_CORNER=ff $(OPENROAD) $(BLOCK)/views_timing.tcl,views_timing_ff,^(views|FAIL))
	$(call eco1_run,VIEW_CORNER=ss $(OPENROAD) $(BLOCK)/views_timing.tcl,views_timing_ss,^(views|FAIL))
	$(call eco1_run,VIEW_CORNER=ff $(OPENROAD) $(BLOCK)/views.tcl,views_ff,^(views|FAIL))
	$(call eco1_run,VIEW_CORNER=ss $(OPENROAD) $(BLOCK)/views.tcl,views_ss,^(views|FAIL))
	$(call eco1_run,VIEW_MODE=func $(OPENROAD) $(BLOCK)/views_sdc.tcl,views_sdc_func,^(views|FAIL))
	$(call eco1_run,VIEW_MODE=shift $(OPENROAD) $(BLOCK)/views_sdc.tcl,views_sdc_shift,^(views|FAIL))

# ECO 1's own small views, for the sign-off's [[rebuilt]] entries. Its LEF
# and pin order are compared with release 1.0's in views/, since the change
# must not move the abutment; the timing models, constraints and clock
# report follow the extraction of the changed layout and are kept here.
ECO1_VIEWS_COMMITTED := $(DESIGN)_ss.lib $(DESIGN)_ss_early.lib $(DESIGN)_ff.lib $(DESIGN)_ff_early.lib \
                        $(DESIGN).func.sdc $(DESIGN).shift.sdc $(DESIGN).clock

.PHONY: eco1-views-commit
eco1-views-commit: eco1-views
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_BUILD)/views/,$(ECO1_VIEWS_COMMITTED)) views/eco1/

# The own scripts of the ECO run in a folder of their own
build/checks_eco1/cells/asap7_cells.v: checks/reset_x/cell_models.sh
	@mkdir -p $(dir $@)
	checks/reset_x/cell_models.sh $@

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# A binding to a cell of another master and a load that is not on its net
# must each stop the patch stage, and the reference join, with their FAIL;
# so must a gate of eco1_place.txt set beside a new gate, not a frozen cell
ECO1_BAD := $(ECO1_BUILD)/bad

.PHONY: eco1-bad
eco1-bad: $(BUILD_DIR)/synth.v $(ECO1_BUILD)/guard.v | $(ECO1_LOGS)
	@mkdir -p $(ECO1_BAD)
	@for case in wrong_master wrong_load; do \
	  sed -f tests/cases/eco1_bind_$$case.sed $(ECO1)/eco1_bind.txt > $(ECO1_BAD)/$$case.txt; \
	  cmp -s $(ECO1_BAD)/$$case.txt $(ECO1)/eco1_bind.txt && { echo "eco1: the $$case edit changed nothing"; exit 1; }; \
	  if BUILD_DIR=$(ECO1_BAD) ECO1_START=$(BUILD_DIR)/synth.v ECO1_NETLIST_ONLY=1 ECO1_BIND=$(ECO1_BAD)/$$case.txt \
	     $(OPENROAD) $(ECO1)/patch.tcl > $(ECO1_BAD)/$$case.log 2>&1; then \
	    echo "eco1: the $$case binding passed the patch stage"; exit 1; \
	  fi; \
	done
	@sed -f tests/cases/eco1_place_wrong_cell.sed $(ECO1)/eco1_place.txt > $(ECO1_BAD)/wrong_cell.txt; \
	cmp -s $(ECO1_BAD)/wrong_cell.txt $(ECO1)/eco1_place.txt && { echo "eco1: the wrong_cell edit changed nothing"; exit 1; }; \
	if BUILD_DIR=$(ECO1_BAD) ECO1_START=$(BUILD_DIR)/synth.v ECO1_NETLIST_ONLY=1 ECO1_PLACE=$(ECO1_BAD)/wrong_cell.txt \
	   $(OPENROAD) $(ECO1)/patch.tcl > $(ECO1_BAD)/wrong_cell.log 2>&1; then \
	  echo "eco1: the wrong_cell placement passed the patch stage"; exit 1; \
	fi
	@if $(PYTHON) $(ECO1)/join_reference.py --frozen $(BUILD_DIR)/synth.v --patched $(ECO1_BUILD)/guard.v \
	   --bind $(ECO1_BAD)/wrong_load.txt --out $(ECO1_BAD)/reference.v > $(ECO1_BAD)/join.log 2>&1; then \
	  echo "eco1: the wrong_load binding passed the reference join"; exit 1; \
	fi
	@grep -h "^FAIL" $(ECO1_BAD)/wrong_master.log $(ECO1_BAD)/wrong_load.log $(ECO1_BAD)/wrong_cell.log \
	  $(ECO1_BAD)/join.log
	@grep -q "^FAIL: binding status_busy: _47545_ is AO21x1_ASAP7_75t_R, not NOR2x\*" $(ECO1_BAD)/wrong_master.log && \
	 grep -q "^FAIL: _68737_/A is not on the net of status_busy" $(ECO1_BAD)/wrong_load.log && \
	 grep -q "^FAIL: .*wrong_cell.txt places eco1_cell_status_busy beside eco1_cell_log_write, which is no frozen cell" \
	   $(ECO1_BAD)/wrong_cell.log && \
	 grep -q "^FAIL: _68737_/A is not on the status net" $(ECO1_BAD)/join.log || \
	  { echo "eco1: a bad binding failed for another reason"; exit 1; }
	@echo "eco1: both bad bindings stop the patch stage and the reference join, and a gate set beside a new gate stops the patch stage"

$(ECO1_BUILD)/guard.v: $(ECO1_BUILD)/synth.v

# The new gates in red on the whole die and in the changed region
.PHONY: eco1-image
eco1-image: $(ECO1_BUILD)/final.odb $(ECO1)/eco1_image.py $(ECO1)/eco1_cells.tcl
	$(ECO1_ENV) $(OPENROAD) $(ECO1)/eco1_cells.tcl
	$(KLAYOUT) -rd def_file=$(ECO1_BUILD)/final.def -rd cells_file=$(ECO1_BUILD)/reports/eco1_cells.txt \
	  -rd die_image=$(ECO1_BUILD)/reports/eco1_die.png -rd region_image=$(ECO1_BUILD)/reports/eco1_region.png \
	  -r $(ECO1)/eco1_image.py

# The start's extraction is made with its final database. The rule names
# final.odb, which make signoff marks as built for the ECO's build beside
# release 1.0's sign-off: through eco.odb, both makes went over release
# 1.0's stage stamps at once, and one stopped on the other's stamp file.
$(BUILD_DIR)/eco.spef: $(BUILD_DIR)/final.odb ;
