# ============================================================================
# Makefile : dambulla_lmse build from RTL to placed layout
# ============================================================================

DESIGN      ?= dambulla_lmse
NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= build/$(DESIGN)
export DESIGN NUM_THREADS FLOW_HOME BUILD_DIR

SHELL    := /bin/bash
OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := yosys
KLAYOUT  := klayout -zz

BLOCK := flow/$(DESIGN)
LIB   := flow/lib
LOGS  := $(BUILD_DIR)/logs
SDC   := constraints/$(DESIGN).func.sdc

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SETUP            := $(BLOCK)/setup.tcl $(LIB)/flow.tcl

# The final database is made from the ECO stage's, which repairs on the
# extracted routed database and routes only the nets that it changed
# (make FINAL_FROM=route takes the routed database as it is)
FINAL_FROM       ?= eco
SYNTH_INPUTS     := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(BLOCK)/setup.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v $(BLOCK)/floorplan.tcl $(SETUP) $(LIB)/scan.tcl $(LIB)/floorplan.tcl $(SDC)
PDN_INPUTS       := $(BUILD_DIR)/floorplan.odb $(BLOCK)/pdn.tcl $(SETUP)
GLOBAL_INPUTS    := $(BUILD_DIR)/pdn.odb $(BLOCK)/place.tcl $(SETUP) $(LIB)/scan.tcl $(SDC)
PLACE_INPUTS     := $(BUILD_DIR)/global_place.odb $(BLOCK)/detail_place.tcl $(SETUP) $(SDC)
CTS_INPUTS       := $(BUILD_DIR)/place.odb $(BLOCK)/clock.tcl $(SETUP) $(LIB)/timing.tcl $(LIB)/clock_balance.tcl $(LIB)/clock_gates.tcl $(SDC)
GRT_INPUTS       := $(BUILD_DIR)/cts.odb $(BLOCK)/global_route.tcl $(SETUP) $(LIB)/timing.tcl $(SDC)
ROUTE_INPUTS     := $(BUILD_DIR)/global_route.odb $(BLOCK)/detail_route.tcl $(SETUP)
ECO_INPUTS       := $(BUILD_DIR)/route.odb $(BLOCK)/eco.tcl $(BLOCK)/eco_route.tcl $(BLOCK)/eco_splice.tcl \
                    $(BLOCK)/eco_widen.tcl \
                    $(SETUP) $(LIB)/timing.tcl $(LIB)/eco.tcl $(SDC)
FINAL_INPUTS     := $(BUILD_DIR)/$(FINAL_FROM).odb $(BLOCK)/final.tcl $(SETUP)
GDS_INPUTS       := $(BUILD_DIR)/final.odb flow/gds.sh
VIEWS_INPUTS     := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BLOCK)/views.tcl $(BLOCK)/views_timing.tcl \
                    $(BLOCK)/views_sdc.tcl $(BLOCK)/views_libs.tcl $(SETUP) $(SDC) constraints/$(DESIGN).shift.sdc

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn global_place place image clock-image clock-image-bad eco-bad ci ci-function \
        ci-flow ci-flow-bad ci-early check-floorplan check-floorplan-bad model cts route eco final \
        signoff clean FORCE unit-timing global_route gds views power-sources check-power-sources

all: gds views image

synth:        $(BUILD_DIR)/synth.v
floorplan:    $(BUILD_DIR)/floorplan.odb
pdn:          $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place:        $(BUILD_DIR)/place.odb
cts:          $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
route:        $(BUILD_DIR)/route.odb
eco:          $(BUILD_DIR)/eco.odb
final:        $(BUILD_DIR)/final.odb
gds:          $(BUILD_DIR)/final.gds
views:        $(BUILD_DIR)/views/$(DESIGN)_ss.lib
image:        $(BUILD_DIR)/reports/place.png $(BUILD_DIR)/reports/final.png clock-image
clock-image:  $(BUILD_DIR)/reports/clock_tree.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they differ, so a stage reruns on a change of content, never of date
define stamp
$(BUILD_DIR)/$(1).stamp: $(2) FORCE | $(LOGS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,pdn,$(PDN_INPUTS)))
$(eval $(call stamp,global_place,$(GLOBAL_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,global_route,$(GRT_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,eco,$(ECO_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))
$(eval $(call stamp,gds,$(GDS_INPUTS)))
$(eval $(call stamp,views,$(VIEWS_INPUTS)))

$(LOGS):
	mkdir -p $@ $(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage's log stays in the build; on failure its tail is shown
define run
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	@grep -E "$(3)" $(LOGS)/$(2).log || true
endef

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(call run,$(YOSYS) -c flow/synth.tcl,synth,^ +[0-9]+ .* cells$$|Chip area)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run,$(OPENROAD) $(BLOCK)/floorplan.tcl,floorplan,^(core|cell|macro|util|scan|FAIL))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call run,$(OPENROAD) $(BLOCK)/pdn.tcl,pdn,^(pdn|FAIL))

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.stamp
	$(call run,$(OPENROAD) $(BLOCK)/place.tcl,global_place,^(scan|global_place|FAIL))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(call run,$(OPENROAD) $(BLOCK)/detail_place.tcl,place,^(place|cell|util|Vt|FAIL))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run,$(OPENROAD) $(BLOCK)/clock.tcl,cts,^(clock|cts|FAIL))

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.stamp
	$(call run,$(OPENROAD) $(BLOCK)/global_route.tcl,global_route,^(global_route|FAIL)|Total.*overflow|GRT-0101)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(call run,$(OPENROAD) $(BLOCK)/detail_route.tcl,route,^(route|FAIL))

# Repair, then routing of the changed nets alone in a session read from
# DEF, then their wires are put into the repaired database. When the
# splice's check finds markers between the changed nets and held ones,
# those held nets are freed and routed with the change in the next round,
# three rounds at most.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(call run,$(OPENROAD) $(BLOCK)/eco.tcl,eco,^(eco|FAIL))
	@for round in 1 2 3; do \
	  $(OPENROAD) $(BLOCK)/eco_route.tcl > $(LOGS)/eco_route.log 2>&1 || { tail -20 $(LOGS)/eco_route.log; exit 1; }; \
	  grep -E "^(eco|FAIL)" $(LOGS)/eco_route.log; \
	  if $(OPENROAD) $(BLOCK)/eco_splice.tcl > $(LOGS)/eco_splice.log 2>&1; then \
	    grep -E "^(eco|FAIL)" $(LOGS)/eco_splice.log; exit 0; \
	  fi; \
	  grep -E "^(eco|FAIL)" $(LOGS)/eco_splice.log; \
	  grep -qE "^FAIL: [0-9]+ markers on the ECO's nets" $(LOGS)/eco_splice.log || { tail -20 $(LOGS)/eco_splice.log; exit 1; }; \
	  test $$round -lt 3 || { echo "FAIL: markers on the ECO's nets after three routing rounds"; exit 1; }; \
	  cp $(LOGS)/eco_route.log $(LOGS)/eco_route_$$round.log; cp $(LOGS)/eco_splice.log $(LOGS)/eco_splice_$$round.log; \
	  $(OPENROAD) $(BLOCK)/eco_widen.tcl > $(LOGS)/eco_widen_$$round.log 2>&1 || { tail -20 $(LOGS)/eco_widen_$$round.log; exit 1; }; \
	  grep -E "^(eco|FAIL)" $(LOGS)/eco_widen_$$round.log; \
	done

# A net of the ECO lost, garbled or shorted to a held wire in its routing, a
# held net moved in the copy of the routed database, and a held net listed
# for routing must each stop the stage with its own FAIL line
ECO_BAD := $(BUILD_DIR)/eco_bad

eco-bad: $(BUILD_DIR)/eco.odb
	$(call run,ECO_BUILD=$(BUILD_DIR) ECO_BAD=$(ECO_BAD) $(OPENROAD) tests/cases/eco_bad.tcl,eco_bad,^bad case)
	@for case in lost moved garbled short; do \
	  if BUILD_DIR=$(ECO_BAD)/$$case $(OPENROAD) $(BLOCK)/eco_splice.tcl > $(ECO_BAD)/$$case.log 2>&1; then \
	    echo "eco: the $$case case passed"; exit 1; \
	  fi; \
	done
	@if BUILD_DIR=$(ECO_BAD)/listed $(OPENROAD) $(BLOCK)/eco_route.tcl > $(ECO_BAD)/listed.log 2>&1; then \
	  echo "eco: the listed case passed"; exit 1; \
	fi
	@grep -h "^FAIL" $(ECO_BAD)/lost.log $(ECO_BAD)/moved.log $(ECO_BAD)/garbled.log $(ECO_BAD)/short.log \
	  $(ECO_BAD)/listed.log
	@grep -q "^FAIL: 1 nets without wires after the ECO" $(ECO_BAD)/lost.log && \
	 grep -q "^FAIL: 1 held nets lost or changed their routing" $(ECO_BAD)/moved.log && \
	 grep -q "^FAIL: .*unknown keyword or via 'MASK'" $(ECO_BAD)/garbled.log && \
	 grep -qE "^FAIL: [0-9]+ markers on the ECO's nets, .*[0-9] Short" $(ECO_BAD)/short.log && \
	 grep -q "^FAIL: .* is to be routed again but has a wire" $(ECO_BAD)/listed.log || \
	  { echo "eco: a bad case failed for another reason"; exit 1; }
	@echo "eco: every damaged hand-off stops the stage"

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(call run,FINAL_INPUT=$(FINAL_FROM) $(OPENROAD) $(BLOCK)/final.tcl,final,^(final|FAIL))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(call run,flow/gds.sh $(BUILD_DIR) $@,gds,^(gds|FAIL))

# Parasitics and block timing, then the models, one session a corner, the
# slow one last; then the constraints of each mode over both corners
$(BUILD_DIR)/views/$(DESIGN)_ss.lib: $(BUILD_DIR)/views.stamp
	$(call run,VIEW_CORNER=ff $(OPENROAD) $(BLOCK)/views_timing.tcl,views_timing_ff,^(views|FAIL))
	$(call run,VIEW_CORNER=ss $(OPENROAD) $(BLOCK)/views_timing.tcl,views_timing_ss,^(views|FAIL))
	$(call run,VIEW_CORNER=ff $(OPENROAD) $(BLOCK)/views.tcl,views_ff,^(views|FAIL))
	$(call run,VIEW_CORNER=ss $(OPENROAD) $(BLOCK)/views.tcl,views_ss,^(views|FAIL))
	$(call run,VIEW_MODE=func $(OPENROAD) $(BLOCK)/views_sdc.tcl,views_sdc_func,^(views|FAIL))
	$(call run,VIEW_MODE=shift $(OPENROAD) $(BLOCK)/views_sdc.tcl,views_sdc_shift,^(views|FAIL))

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/place.odb flow/image.py
	$(KLAYOUT) -rd def_file=$(BUILD_DIR)/place.def -rd image_file=$@ -r flow/image.py

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/final.odb flow/image.py
	$(KLAYOUT) -rd def_file=$(BUILD_DIR)/final.def -rd image_file=$@ -r flow/image.py

# Clock wires, buffers and gates are written out as text, then drawn
CLOCK_DUMP := $(BUILD_DIR)/reports/clock_tree.txt

$(BUILD_DIR)/reports/clock_tree.png: $(BUILD_DIR)/final.odb flow/clock_image.tcl flow/clock_image.py | $(LOGS)
	$(call run,CLOCK_IMAGE_INPUT=$< CLOCK_IMAGE_DUMP=$(CLOCK_DUMP) $(OPENROAD) flow/clock_image.tcl,clock_image,^(clock image|FAIL))
	$(KLAYOUT) -rd dump_file=$(CLOCK_DUMP) -rd image_file=$@ -r flow/clock_image.py

# A missing database or dump must end each script with a FAIL line and
# a non-zero exit, and leave no picture
CLOCK_MISSING := tests/cases/clock_image_no_such

clock-image-bad: | $(LOGS)
	@rm -f $(LOGS)/clock_image_bad.*
	@if CLOCK_IMAGE_INPUT=$(CLOCK_MISSING).odb CLOCK_IMAGE_DUMP=$(LOGS)/clock_image_bad.txt \
	   $(OPENROAD) flow/clock_image.tcl > $(LOGS)/clock_image_bad.log 2>&1; then \
	  echo "clock image: a missing database passed"; exit 1; \
	fi
	@if $(KLAYOUT) -rd dump_file=$(CLOCK_MISSING).txt -rd image_file=$(LOGS)/clock_image_bad.png \
	   -r flow/clock_image.py >> $(LOGS)/clock_image_bad.log 2>&1; then \
	  echo "clock image: a missing dump passed"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/clock_image_bad.log
	@test $$(grep -c "^FAIL: cannot read '$(CLOCK_MISSING)" $(LOGS)/clock_image_bad.log) -eq 2 -a \
	  ! -e $(LOGS)/clock_image_bad.png || { echo "clock image: a missing input was not reported"; exit 1; }
	@echo "clock image: a missing database or dump fails both scripts"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF   := signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS)
CI_STEPS  := ci-function check-scan-width4 check-scan-width4-bad ci-flow ci-early check-floorplan
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|no valid objects)

# Steps run in order and the first failure ends the run
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "$$passed passed, 1 failed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "$$passed passed, 0 failed"

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# A name in the SDC that matches nothing shows as an STA warning in the log
ci-flow: $(BUILD_DIR)/global_place.odb
	set -o pipefail; STAGE=global_place $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check.log | grep -E "^(CI|FAIL)"
	@! grep -E "$(UNMATCHED)" $(LOGS)/floorplan.log $(LOGS)/global_place.log $(LOGS)/ci_check.log || \
	  { echo "CI: a constraint matches nothing"; exit 1; }
	$(MAKE) --no-print-directory ci-flow-bad
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=global_place

# The damaged layout and constraints must fail each group of the check
ci-flow-bad: $(BUILD_DIR)/global_place.odb
	$(call run,$(OPENROAD) tests/cases/ci_flow_bad.tcl,ci_flow_bad,^bad case)
	-CI_SDC=tests/cases/ci_flow_bad.sdc STAGE=ci_flow_bad $(OPENROAD) flow/ci_check.tcl > $(LOGS)/ci_check_bad.log 2>&1
	@for pattern in "$(UNMATCHED)" "^CI: check_setup is not clean" "^CI: .* is MX" \
	                "^CI: [0-9]+ supply pins are not on their supply" "^CI: VDD grid" "^FAIL: "; do \
	  grep -qE "$$pattern" $(LOGS)/ci_check_bad.log || { echo "CI: the bad case passed '$$pattern'"; exit 1; }; \
	done; echo "CI: the bad case fails every check group"

# An early run ends SIGNOFF PARTIAL at best, and OPEN would exit 0 as well
ci-early: $(BUILD_DIR)/global_place.odb
	set -o pipefail; $(SIGNOFF) --early $(BUILD_DIR)/global_place.odb --out build/signoff/ci-early | \
	  tee $(LOGS)/ci_early.log
	@tail -1 $(LOGS)/ci_early.log | grep -q "^SIGNOFF PARTIAL" || \
	  { echo "CI: the early run did not end SIGNOFF PARTIAL"; exit 1; }

CHECK_STAGE ?= place
check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE).odb
	set -o pipefail; CHECK_INPUT=$(BUILD_DIR)/$(CHECK_STAGE).odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | \
	  tee $(LOGS)/check_floorplan.log | grep -E "^(CHECK|FAIL|PASS)"

# The bad floorplan must fail the check on its checks, not on a crash
check-floorplan-bad: | $(LOGS)
	-CHECK_INPUT=tests/cases/floorplan_bad.def $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	@grep -E "^(CHECK FAIL|FAIL|PASS)" $(LOGS)/check_floorplan_bad.log
	@grep -q "^FAIL: .* checks failed" $(LOGS)/check_floorplan_bad.log

model:
	$(MAKE) -C model

# Unplaced timing of one unit alone, for RTL work: make unit-timing UNIT=lmse_restore
UNIT ?= lmse_restore
unit-timing:
	@mkdir -p build/unit/$(UNIT)
	UNIT=$(UNIT) OUT=build/unit/$(UNIT) TMPDIR=/tmp $(YOSYS) -q -c flow/unit/synth.tcl > build/unit/$(UNIT)/synth.log 2>&1
	@grep -E "Chip area" build/unit/$(UNIT)/stat.txt
	UNIT=$(UNIT) OUT=build/unit/$(UNIT) $(OPENROAD) flow/unit/sta.tcl 2>&1 | grep -E "worst slack|tns"

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------

POWER_TOML := signoff/$(DESIGN).power.toml

# The committed feed points are regenerated from the grid and must match
power-sources: $(BUILD_DIR)/pdn.odb
	POWER_SOURCES=$(POWER_TOML) $(OPENROAD) flow/power_sources.tcl

check-power-sources: $(BUILD_DIR)/pdn.odb
	POWER_SOURCES=$(BUILD_DIR)/reports/power.toml $(OPENROAD) flow/power_sources.tcl
	@cmp -s $(BUILD_DIR)/reports/power.toml $(POWER_TOML) || \
	  { echo "FAIL: $(POWER_TOML) differs from the grid; run make power-sources"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The small views are committed in views/, and the sign-off compares them
# with those just built. A release run makes them again with this target.
VIEWS_COMMITTED := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ss_early.lib $(DESIGN)_ff.lib \
                   $(DESIGN)_ff_early.lib $(DESIGN).func.sdc $(DESIGN).shift.sdc $(DESIGN).pins $(DESIGN).clock

.PHONY: views-commit
views-commit: views
	cp $(addprefix $(BUILD_DIR)/views/,$(VIEWS_COMMITTED)) views/

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run of the command, then the project's own scripts. A script's
# miss is open when signoff/pending lists its key, as the command's are.
OWN_CHECKS := check-scan check-reset check-clock check-cells check-scan-width4 check-views
RECORD     ?=
PENDING    := signoff/pending

# The own scripts run beside the command, each with its log and exit code.
# A release run passes RELEASE=--release, so that nothing may stay open.
# The command compares a release run's figures with runs/signoff.csv and
# refuses --record with --release: the record is written by a run of its
# own (RECORD=--record) and committed before the release run.
RELEASE ?=
ifneq ($(strip $(RECORD)),)
ifneq ($(strip $(RELEASE)),)
$(error RECORD and RELEASE together: the sign-off command writes the record only in a run of its own)
endif
endif

# $(1) configuration, $(2) build folder, $(3) checks folder, $(4) key prefix
# of signoff/pending for the own scripts
define signoff_block
	mkdir -p build/signoff $(2)/logs
	@rm -f $(2)/logs/check-*.rc; \
	for check in $(OWN_CHECKS); do \
	  ( $(MAKE) --no-print-directory -o $(2)/final.odb -o $(2)/final.v BUILD_DIR=$(2) \
	      NETLIST=$(2)/final.v CHECKS=$(3) $$check > $(2)/logs/$$check.log 2>&1; \
	    echo $$? > $(2)/logs/$$check.rc ) & \
	done; \
	set -o pipefail; signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(RECORD) $(RELEASE) \
	  --out build/signoff/$(1) 2>&1 | tee $(2)/logs/signoff.log; \
	wait
	@failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
	  if [ "$$(cat $(2)/logs/$$check.rc 2>/dev/null)" = 0 ]; then \
	    echo "$(1) $$check: PASS"; \
	  elif grep -qE "^$(4)$$check( |$$)" $(PENDING) 2>/dev/null; then \
	    echo "$(1) $$check: FAIL, listed in $(PENDING)"; open=$$((open + 1)); \
	  else \
	    echo "$(1) $$check: FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	verdict=$$(tail -1 $(2)/logs/signoff.log); echo "$(1) command: $$verdict"; \
	echo "$(1) own scripts: $$failed failed, $$open open"; \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) exit 1 ;; esac; \
	test $$failed -eq 0
endef

# The design is built to GDS and views first, then the command and the own
# scripts run side by side
SIGNOFF_JOBS ?= $(NUM_THREADS)

.PHONY: signoff signoff-block
signoff: | $(LOGS)
	@$(MAKE) --no-print-directory gds views synth || exit 1; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/final.odb -o $(BUILD_DIR)/synth.v signoff-block

signoff-block: gds views check-power-sources build/checks/cells/asap7_cells.v
	$(call signoff_block,$(DESIGN),$(BUILD_DIR),build/checks,)

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include checks/phys.mk
include checks/checks.mk
include checks/views.mk
include checks/bench_width.mk
