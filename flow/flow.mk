# ============================================================================
# flow.mk : layout targets by level and stage
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/pnr.mk

REV        ?= base
LEVELS     := cre_bank cre_replication cre_top
PARTITIONS := cre_bank cre_replication
STAGES     := floorplan place cts groute droute finish
LAST_STAGE ?= finish
OUTLINE    ?= netlist
PNR_BUILD  := $(FLOW_ROOT)/build/pnr
PLATFORM   ?= $(FLOW_HOME)/platforms/asap7
DEFINES    ?= $(FLOW_ROOT)/rtl/cre_defines.vh
FLOW_DIR   := $(FLOW_ROOT)/flow
OPENROAD   ?= openroad
SIGNOFF    ?= signoff
CONVERT    ?= convert
SHELL      := /bin/bash

# ----------------------------------------------------------------------------
# Inputs and threads by level
# ----------------------------------------------------------------------------
$(foreach level,$(PARTITIONS),\
  $(eval SDC_$(level) ?= $(FLOW_ROOT)/constraints/$(level)_func.sdc))
$(foreach level,$(LEVELS),\
  $(eval NETLIST_$(level) ?= $(FLOW_ROOT)/build/synth/$(level)/$(REV)/netlist.v))

# The top's constraints join those of the revision, which hold what the
# revision ties off inside the partitions.
SDC_cre_top ?= $(PNR_BUILD)/cre_top/$(REV)/constraints.sdc
$(PNR_BUILD)/cre_top/$(REV)/constraints.sdc: $(FLOW_ROOT)/constraints/cre_top_func.sdc \
    $(wildcard $(FLOW_ROOT)/constraints/cre_top_$(REV).sdc) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

THREADS_cre_bank        ?= 6
THREADS_cre_replication ?= 4
THREADS_cre_top         ?= 6

# A machine's core numbers are unknown in advance, so the jobs are pinned to
# cores only where CPUS_<level> names them (CPUS_cre_bank=0-3).
CPUS_cre_bank           ?=
CPUS_cre_replication    ?=
CPUS_cre_top            ?=
pin_cpus = $(if $(strip $(1)),taskset -c $(strip $(1)))

out = $(PNR_BUILD)/$(1)/$(REV)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
previous_place  := floorplan
previous_cts    := place
previous_groute := cts
previous_droute := groute
previous_finish := droute

inputs_floorplan = $(FLOW_DIR)/grid.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/$(1)/floorplan.tcl \
  $(NETLIST_$(1)) $(DEFINES) $(partition_inputs_$(1))
inputs_place     = $(FLOW_DIR)/scan.tcl
inputs_cts       = $(FLOW_DIR)/$(1)/clock.tcl $(clock_inputs_$(1))
inputs_groute    = $(FLOW_DIR)/$(1)/clock.tcl
inputs_droute    = $(FLOW_DIR)/$(1)/clock.tcl
inputs_finish    = $(FLOW_DIR)/$(1)/eco.tcl $(eco_inputs_$(1))

eco_inputs_cre_bank        = $(FLOW_DIR)/cre_bank/clock.tcl
eco_inputs_cre_top         = $(FLOW_DIR)/cre_top/clock.tcl
eco_inputs_cre_replication = $(FLOW_DIR)/port_clocks.tcl $(FLOW_DIR)/cre_replication/clock.tcl

clock_inputs_cre_top = $(FLOW_DIR)/clock_plan.tcl \
  $(foreach part,$(PARTITIONS),$(addprefix $(call out,$(part))/$(part),_slow.latency _fast.latency))

partition_inputs_cre_replication = $(call out,cre_bank)/pins.tsv
partition_inputs_cre_top = $(call out,cre_replication)/pins.tsv \
  $(foreach part,$(PARTITIONS),$(addprefix $(call out,$(part))/$(part),.lef _slow.lib _fast.lib))

# Every stage times the design, so the constraints and the partitions'
# timing views count at each one.
timing_inputs_cre_top = $(foreach part,$(PARTITIONS),$(addprefix $(call out,$(part))/$(part),_slow.lib _fast.lib))

stage_inputs = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/$(2).tcl $(FLOW_DIR)/$(1)/setup.tcl \
  $(SDC_$(1)) $(timing_inputs_$(1)) \
  $(call inputs_$(2),$(1)) $(if $(previous_$(2)),$(call out,$(1))/$(previous_$(2)).odb)

flow_env = FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(call out,$(1)) \
  FLOW_PLATFORM=$(PLATFORM) FLOW_NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1)) \
  FLOW_DEFINES=$(DEFINES) FLOW_OUTLINE=$(OUTLINE) FLOW_BANK_PINS=$(call out,cre_bank)/pins.tsv \
  FLOW_REPL_PINS=$(call out,cre_replication)/pins.tsv \
  FLOW_PARTITIONS="$(if $(filter cre_top,$(1)),$(foreach part,$(PARTITIONS),$(part)=$(call out,$(part))))"

# A stage runs again when the content of one of its inputs changes, whatever
# the file dates say: its .sum is rewritten only on a new content hash.
content_sum = mkdir -p $(dir $(1)) && (cat $(2); echo "outline $(OUTLINE)") | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
define stage_rule
$(call out,$(1))/$(2).sum: $(call stage_inputs,$(1),$(2)) FORCE
	@$$(call content_sum,$$@,$(call stage_inputs,$(1),$(2)))

$(call out,$(1))/$(2).odb: $(call out,$(1))/$(2).sum
	@echo "layout: $(1) $(2)"
	@$(call flow_env,$(1),$(2)) $$(call pnr_run,$(FLOW_DIR)/$(2).tcl,$(call out,$(1))/$(2).log,$(THREADS_$(1)),$(CPUS_$(1)))

pnr-$(1)-$(2): $(call out,$(1))/$(2).odb
.PHONY: pnr-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# The level's folder links to the placed design of the last revision run
define level_rule
$(call out,$(1))/pins.tsv: $(call out,$(1))/floorplan.odb ;
$(call out,$(1))/placed.def: $(call out,$(1))/place.odb ;

pnr-$(1): pnr-$(1)-$(LAST_STAGE)
	@ln -sfn $(REV)/placed.def $(PNR_BUILD)/$(1)/placed.def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rule,$(level))))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One session a corner, so that each timing view holds its own corner only,
# from the constraints without the driving cells of the slow library. The
# views keep the scan paths, so scan_en is left free: held at 0, the scan
# outputs had no arc, and the top's shift mode could not time its chains.
define views_rule
$(call out,$(1))/views.sum: $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl $(FLOW_DIR)/$(1)/setup.tcl \
    $(call out,$(1))/finish.odb $(SDC_$(1)) FORCE
	@$$(call content_sum,$$@,$$(filter-out FORCE,$$^))

$(call out,$(1))/views.done: $(call out,$(1))/views.sum
	@echo "layout: $(1) views"
	@grep -v -e set_driving_cell -e 'set_case_analysis 0 \[get_ports scan_en\]' $(SDC_$(1)) \
	  > $(call out,$(1))/views.sdc
	@for corner in slow fast typical; do \
	  $(call flow_env,$(1),views) FLOW_SDC=$(call out,$(1))/views.sdc FLOW_CORNERS=$$$$corner \
	    $$(call pnr_run,$(FLOW_DIR)/views.tcl,$(call out,$(1))/views_$$$$corner.log,$(THREADS_$(1)),$(CPUS_$(1))) \
	    || exit 1; \
	done
	@touch $$@

$(addprefix $(call out,$(1))/$(1),.lef _slow.lib _fast.lib _typical.lib _slow.latency _fast.latency): $(call out,$(1))/views.done ;
pnr-$(1)-views: $(call out,$(1))/views.done
.PHONY: pnr-$(1)-views
endef

$(foreach part,$(PARTITIONS),$(eval $(call views_rule,$(part))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The memories have no layout in the kit and stay empty cells; a partition
# enters the top's stream with its own GDS.
PYTHON    ?= $(or $(PYTHON_EXE),python3)
lefs_of = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(if $(filter cre_top,$(1)),$(foreach part,$(PARTITIONS),$(call out,$(part))/$(part).lef))
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_of     = $(CELL_GDS) $(if $(filter cre_top,$(1)),$(foreach part,$(PARTITIONS),$(call out,$(part))/$(part).gds))

define gds_rule
$(call out,$(1))/$(1).gds: $(call out,$(1))/finish.odb $(FLOW_DIR)/gds.py \
    $(if $(filter cre_top,$(1)),$(foreach part,$(PARTITIONS),$(call out,$(part))/$(part).gds))
	@echo "layout: $(1) gds"
	@GDS_LYT=$(PLATFORM)/KLayout/asap7.lyt GDS_DEF=$(call out,$(1))/final.def GDS_OUT=$$@ \
	  GDS_LEFS="$(call lefs_of,$(1))" GDS_CELLS="$(call gds_of,$(1))" GDS_ALLOW_EMPTY='^fake' \
	  $(PYTHON) $(FLOW_DIR)/gds.py > $(call out,$(1))/gds.log 2>&1 || { tail $(call out,$(1))/gds.log; exit 1; }

pnr-$(1)-gds: $(call out,$(1))/$(1).gds
.PHONY: pnr-$(1)-gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# ----------------------------------------------------------------------------
# Pictures, floorplan check and early sign-off
# ----------------------------------------------------------------------------

define report_rule
pnr-$(1)-picture: $(call out,$(1))/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call lefs_of,$(1))" PICTURE_DEF=$$< \
	  PICTURE_PNG=$(call out,$(1))/placed_large.png \
	  $(call pin_cpus,$(CPUS_$(1))) $(OPENROAD) -no_splash -exit $(FLOW_DIR)/picture.tcl \
	  > $(call out,$(1))/picture.log 2>&1
	$(CONVERT) $(call out,$(1))/placed_large.png -resize 640x -colors 64 $(FLOW_ROOT)/runs/$(1)_placed.png

pnr-$(1)-picture-final: $(call out,$(1))/finish.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call lefs_of,$(1))" PICTURE_DEF=$(call out,$(1))/final.def \
	  PICTURE_PNG=$(call out,$(1))/final_large.png \
	  $(call pin_cpus,$(CPUS_$(1))) $(OPENROAD) -no_splash -exit $(FLOW_DIR)/picture.tcl \
	  > $(call out,$(1))/picture_final.log 2>&1
	$(CONVERT) $(call out,$(1))/final_large.png -resize 640x -colors 64 $(FLOW_ROOT)/runs/$(1)_final.png

pnr-$(1)-check: $(call out,$(1))/placed.def
	CHECK_LEVEL=$(1) CHECK_LEFS="$(call lefs_of,$(1))" CHECK_DEF=$$< CHECK_FLOW=$(FLOW_DIR) \
	  CHECK_DEFINES=$(DEFINES) CHECK_BANK_PINS=$(call out,cre_bank)/pins.tsv \
	  CHECK_REPL_PINS=$(call out,cre_replication)/pins.tsv \
	  $(call pin_cpus,$(CPUS_$(1))) $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

pnr-$(1)-early: $(call out,$(1))/placed.def
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/$(1).toml --early $$< --out build/signoff_early/$(1)

.PHONY: pnr-$(1)-picture pnr-$(1)-picture-final pnr-$(1)-check pnr-$(1)-early
endef

$(foreach level,$(LEVELS),$(eval $(call report_rule,$(level))))

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

.PHONY: FORCE $(addprefix pnr-,$(LEVELS))
FORCE:

# ----------------------------------------------------------------------------
# Floorplan check on a bad input
# ----------------------------------------------------------------------------
# A copy of the placed bank with one memory turned by 90 degrees must fail.
pnr-check-selftest: $(call out,cre_bank)/placed.def
	mkdir -p $(PNR_BUILD)/selftest
	awk '!done && /fakeram_256x64 \+/ { sub(/\) F?[NS] ;/, ") W ;"); done = 1 } { print }' \
	  $< > $(PNR_BUILD)/selftest/turned.def
	! CHECK_LEVEL=cre_bank CHECK_LEFS="$(call lefs_of,cre_bank)" CHECK_DEF=$(PNR_BUILD)/selftest/turned.def \
	  CHECK_FLOW=$(FLOW_DIR) CHECK_DEFINES=$(DEFINES) CHECK_BANK_PINS=$(call out,cre_bank)/pins.tsv \
	  CHECK_REPL_PINS=$(call out,cre_replication)/pins.tsv \
	  $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

.PHONY: pnr-check-selftest

# ----------------------------------------------------------------------------
# Gate on the stage reached
# ----------------------------------------------------------------------------
# Every finding that signoff/pending does not list fails the gate.
GATE_PENDING ?= $(FLOW_ROOT)/signoff/pending

# Case values that sign-off alone reads (the final drop's reserved egress
# bits at the top) hold those outputs constant for the gate as well.
gate_case_sdc = $(wildcard $(FLOW_ROOT)/constraints/$(1)_$(REV)_reserved.sdc)

define gate_rule
pnr-$(1)-gate: $(call out,$(1))/$(LAST_STAGE).odb
	@$(call flow_env,$(1),$(LAST_STAGE)) GATE_PENDING=$(GATE_PENDING) GATE_CASE_SDC="$(call gate_case_sdc,$(1))" \
	  $$(call pnr_run,$(FLOW_ROOT)/scripts/check_stage.tcl,$(call out,$(1))/gate.log,$(THREADS_$(1)),$(CPUS_$(1))); \
	  status=$$$$?; \
	  grep '^gate' $(call out,$(1))/gate.log || tail -20 $(call out,$(1))/gate.log; \
	  exit $$$$status

.PHONY: pnr-$(1)-gate
endef

$(foreach level,$(LEVELS),$(eval $(call gate_rule,$(level))))

# The bank's floorplan, timed before placement, misses setup and hold, so a
# pending file without the slack rows must fail the gate on it. An empty
# pending list leaves grep nothing to print, which is no error. (The placed
# bank served until its netlist of layout run 57 met hold at placement.)
pnr-gate-selftest: $(call out,cre_bank)/floorplan.odb
	mkdir -p $(PNR_BUILD)/selftest
	grep -v ':slack ' $(GATE_PENDING) > $(PNR_BUILD)/selftest/pending; test $$? -le 1
	@if $(MAKE) --no-print-directory pnr-cre_bank-gate LAST_STAGE=floorplan \
	    GATE_PENDING=$(PNR_BUILD)/selftest/pending > $(PNR_BUILD)/selftest/gate.log 2>&1; then \
	  cat $(PNR_BUILD)/selftest/gate.log; echo "gate passed without the slack rows"; exit 1; \
	fi
	@cat $(PNR_BUILD)/selftest/gate.log
	@grep -q 'cre_bank:slack:.*NOT LISTED' $(PNR_BUILD)/selftest/gate.log
	@echo "gate failed as it should without the slack rows"

.PHONY: pnr-gate-selftest
