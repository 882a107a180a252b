# ============================================================================
# Makefile : build, test and sign-off targets of Miltenberg-CRE
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

include tools/tools.mk
include tools/synth.mk
include tools/sim.mk
include flow/flow.mk
include murphi/model.mk

SIGNOFF_LEVELS := cre_bank cre_replication cre_top
SIGNOFF_OUT    := build/signoff

.PHONY: help ci ci-function ci-flow ci-early ci-check ci-equivalence signoff layout

help:
	@echo "make ci          what continuous integration runs (README, 'Testing')"
	@echo "make bench       the testbench in the simulator, every run"
	@echo "make model       the Murphi models (needs the Debian package rumur)"
	@echo "make synth       synthesis of every level and revision"
	@echo "make layout      every level of the base through LAST_STAGE (default place)"
	@echo "make signoff     every level rebuilt, then the sign-off command on each"

# ----------------------------------------------------------------------------
# Layout of every level
# ----------------------------------------------------------------------------

# The top reads the partitions' abstracts, so the partitions go first.
layout:
	$(MAKE) synth-cre_bank-$(REV) synth-cre_replication-$(REV) synth-cre_top-$(REV)
	$(MAKE) pnr-cre_bank pnr-cre_replication
	$(MAKE) pnr-cre_bank-views pnr-cre_replication-views
	$(MAKE) pnr-cre_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks at every level: the design description, the testbench on
# the RTL and its mutants. Each level gets its own output folder.
ci-function:
	@set -e; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants \
	    --out $(SIGNOFF_OUT)/ci-$$level 2>&1 | tee $(SIGNOFF_OUT)-ci-$$level.log | tail -40; \
	  test $${PIPESTATUS[0]} -eq 0; \
	done

ci-flow: layout

ci-early: ci-flow
	@set -e; for level in $(SIGNOFF_LEVELS); do $(MAKE) pnr-$$level-early; done

ci-check: ci-flow
	@set -e; for level in $(SIGNOFF_LEVELS); do $(MAKE) pnr-$$level-check; done

ci-equivalence: ci-flow
	$(MAKE) equivalence-cre_top-$(REV)

ci:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) ci-check
	$(MAKE) ci-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	$(MAKE) layout LAST_STAGE=finish
	@set -e; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level; \
	done
