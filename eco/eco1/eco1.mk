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
