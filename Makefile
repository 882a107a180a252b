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
include flow/handoff.mk
include murphi/model.mk
include scripts/checks.mk
include scripts/exceptions.mk
include scripts/frozen.mk
include tools/xcheck.mk

SIGNOFF_LEVELS := cre_bank cre_replication cre_top
SIGNOFF_OUT    := build/signoff

.PHONY: help ci ci-function ci-flow signoff layout

help:
	@echo "make ci          what continuous integration runs (README, 'Testing')"
	@echo "make bench       the testbench in the simulator, every run"
	@echo "make model       the Murphi models (needs the Debian package rumur)"
	@echo "make synth       synthesis of every level and revision"
	@echo "make layout      every level of one revision to GDS (REV=base or REV=final)"
	@echo "make views       hand-off views of one revision (REV=base or REV=final)"
	@echo "make checks      the project's own checks on the layouts"
	@echo "make signoff     both revisions laid out, then the sign-off command and own checks"

# ----------------------------------------------------------------------------
# Layout of every level
# ----------------------------------------------------------------------------

# The top reads the partitions' abstracts and timing views, which are
# written from their filled layouts, so the partitions go first.
layout:
	$(MAKE) synth-cre_bank-$(REV) synth-cre_replication-$(REV) synth-cre_top-$(REV)
	$(MAKE) -j2 pnr-cre_bank pnr-cre_replication
	$(MAKE) -j2 pnr-cre_bank-views pnr-cre_replication-views pnr-cre_bank-gds pnr-cre_replication-gds
	$(MAKE) pnr-cre_top
	$(MAKE) pnr-cre_top-gds

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CORES ?= 4

# Function checks: the design description and the testbench on the RTL at
# every level. Mutants and coverage are judged at the top, whose RTL holds
# every module of the three levels. The final drop's bench runs at the top,
# and its netlists are synthesized.
ci-function:
	@set -e; \
	for level in cre_bank cre_replication; do \
	  signoff run signoff/$$level.toml -j $(CI_CORES) --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/ci-$$level > $(SIGNOFF_OUT)/ci-$$level.log 2>&1 \
	    || { tail -40 $(SIGNOFF_OUT)/ci-$$level.log; exit 1; }; \
	  tail -6 $(SIGNOFF_OUT)/ci-$$level.log; \
	done; \
	signoff run signoff/cre_top.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/ci-cre_top > $(SIGNOFF_OUT)/ci-cre_top.log 2>&1 \
	  || { tail -40 $(SIGNOFF_OUT)/ci-cre_top.log; exit 1; }; \
	tail -12 $(SIGNOFF_OUT)/ci-cre_top.log; \
	signoff run signoff/cre_top-final.toml -j $(CI_CORES) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/ci-cre_top-final > $(SIGNOFF_OUT)/ci-cre_top-final.log 2>&1 \
	  || { tail -40 $(SIGNOFF_OUT)/ci-cre_top-final.log; exit 1; }; \
	tail -6 $(SIGNOFF_OUT)/ci-cre_top-final.log
	$(MAKE) --no-print-directory synth-cre_bank-final synth-cre_replication-final synth-cre_top-final

# Layout at full size to GDS, then the stage gate, the floorplan and scan
# check, the own checks on the layouts, the equivalence of the laid-out
# netlists, the reset runs, the exception checks and the early constraint
# checks on every placed level. Each own check also runs on its bad input,
# where it must fail.
ci-flow: layout

CI_XCHECK := xcheck-rtl xcheck-gates xcheck-random xcheck-selftest \
  xcheck-selftest-core_after_apb xcheck-selftest-traffic xcheck-selftest-sweep xcheck-selftest-together \
  exceptions exceptions-selftest

ci-layout-checks: ci-flow
	@set -e; for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory pnr-$$level-gate; done
	$(MAKE) --no-print-directory pnr-gate-selftest
	@set -e; for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory pnr-$$level-check; done
	$(MAKE) --no-print-directory pnr-check-selftest
	$(MAKE) --no-print-directory check-scan check-slvt
	$(MAKE) --no-print-directory check-scan-selftest check-slvt-selftest check-ir-split-selftest \
	  check-outline-fit-selftest
	@set -e; for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory equivalence-layout-$$level; done
	@set -e; for target in $(CI_XCHECK); do $(MAKE) --no-print-directory $$target; done
	$(MAKE) --no-print-directory -j3 $(addprefix ci-early-,$(SIGNOFF_LEVELS))

$(addprefix ci-early-,$(SIGNOFF_LEVELS)): ci-early-%:
	@signoff run signoff/$*.toml -j 3 --early build/pnr/$*/placed.def \
	  --out $(SIGNOFF_OUT)/early-$* > $(SIGNOFF_OUT)/early-$*.log 2>&1 \
	  || { tail -30 $(SIGNOFF_OUT)/early-$*.log; exit 1; }; \
	tail -8 $(SIGNOFF_OUT)/early-$*.log

ci:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-layout-checks

.PHONY: ci-layout-checks $(addprefix ci-early-,$(SIGNOFF_LEVELS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# One whole run at a time, the partitions first, since the top's check of
# levels reads their runs, and the committed views are compared with those
# just built. The own checks follow on the same layouts, with
# flat timing on the netlists and parasitics of the sign-off runs. Both
# revisions are laid out whichever REV names, since the own checks compare
# the final drop's floorplan with the base revision's. REV=final takes the
# final drop's configurations and SIGNOFF_FLAGS=--release the release bars.
SIGNOFF_SUFFIX := $(if $(filter final,$(REV)),-final)
SIGNOFF_FLAGS  ?=

signoff:
	$(MAKE) layout REV=base
	$(MAKE) layout REV=final
	$(MAKE) views REV=$(REV)
	$(MAKE) synth-cre_bank-base synth-cre_replication-base synth-cre_top-base \
	  synth-cre_bank-final synth-cre_replication-final synth-cre_top-final
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level$(SIGNOFF_SUFFIX).toml $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/$$level$(SIGNOFF_SUFFIX) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks REV=$(REV) CHECKS_FLAT_DATA=final || status=1; \
	exit $$status
