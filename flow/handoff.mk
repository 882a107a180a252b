# ============================================================================
# handoff.mk : hand-off views of every level, one revision a call
# ============================================================================

VIEWS_DIR      := $(FLOW_ROOT)/build/views/$(REV)
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_KEPT     := $(FLOW_ROOT)/views/$(REV)
VIEWS_CORNERS  := slow typical fast
VIEWS_MODES    := func shift
VIEWS_THREADS  ?= 4
VIEWS_JOBS     ?= 2
VIEWS_KEEP_MAX ?= 6000000
VIEWS_MAKE     := $(FLOW_ROOT)/flow/handoff.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layouts are read where the flow left them and are never rebuilt from
# here, so no file that a flow rule makes is a prerequisite. A view is made
# again when the content sum of its inputs changes, and a missing input
# stops the call.
views_flow_views = $(call out,$(1))/$(1).lef $(foreach corner,$(VIEWS_CORNERS),$(call out,$(1))/$(1)_$(corner).lib)
views_layout = $(addprefix $(call out,$(1))/,finish.odb final.v final_logic.v reports/scan_chains.rpt) \
  $(NETLIST_$(1)) $(if $(filter cre_top,$(1)),$(foreach part,$(PARTITIONS),\
  $(call views_flow_views,$(part)) $(call out,$(part))/reports/scan_chains.rpt))

# The top's constraints of a mode join those of the revision, with those
# that sign-off alone reads
views_mode_sdc = $(if $(filter cre_top,$(1)),$(FLOW_ROOT)/constraints/cre_top_$(2).sdc \
  $(wildcard $(FLOW_ROOT)/constraints/cre_top_$(REV).sdc $(FLOW_ROOT)/constraints/cre_top_$(REV)_reserved.sdc),\
  $(FLOW_ROOT)/constraints/$(1)_$(2).sdc)

views_sum = $(foreach file,$(2),test -f $(file) || { echo "views: no $(file)"; exit 1; }; ) \
  mkdir -p $(dir $(1)) && cat $(2) | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

views_link = test -f $(1) || { echo "views: no $(1)"; exit 1; }; \
  mkdir -p $(dir $(2)) && ln -sfn $(patsubst $(FLOW_ROOT)/build/%,../../%,$(1)) $(2)

# views_session: level, script, log, corners, settings
views_session = $(call flow_env,$(1),handoff) FLOW_CORNERS="$(4)" HANDOFF_WORK=$(VIEWS_WORK) $(5) \
  $(call pnr_run,$(FLOW_DIR)/$(2),$(3),$(VIEWS_THREADS),$(CPUS_$(1)))
views_run = $(call views_session,$(1),$(2),$(3),$(4),$(5)) || { tail -20 $(3); exit 1; }

# ----------------------------------------------------------------------------
# First lines of the kept views
# ----------------------------------------------------------------------------
# A written view begins with a comment line of its writer, which gives way to
# the project's line, so that a kept copy equals the view just built.
views_lef_line = \# $(1).lef, made by make views REV=$(REV) (flow/handoff.mk) from $(2)
views_lib_line = /* $(1)_$(2).lib, made by make views REV=$(REV) (flow/handoff.mk) from $(3) */

# views_stamp: written view, view, first line
views_stamp = head -1 $(1) | grep -q -E '^(\#|/\*.*\*/$$)' || { echo "views: $(1) begins with no comment line"; exit 1; }; \
  mkdir -p $(dir $(2)) && { echo '$(3)'; tail -n +2 $(1); } > $(2).new && mv $(2).new $(2)

# ----------------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------------
define views_level_rule
$(VIEWS_DIR)/$(1).gds:
	@$$(call views_link,$(call out,$(1))/$(1).gds,$$@)

$(VIEWS_DIR)/$(1).v:
	@$$(call views_link,$(call out,$(1))/final.v,$$@)

$(VIEWS_DIR)/$(1)_logic.v:
	@$$(call views_link,$(call out,$(1))/final_logic.v,$$@)

$(VIEWS_WORK)/$(1).layout.sum: FORCE
	@$$(call views_sum,$$@,$(call views_layout,$(1)))

# The kit's extraction rules hold one process corner, so one extraction
# serves every corner.
$(VIEWS_WORK)/$(1).spef.sum: $(VIEWS_WORK)/$(1).layout.sum FORCE
	@$$(call views_sum,$$@,$$< $(FLOW_DIR)/common.tcl $(FLOW_DIR)/handoff_parasitics.tcl)

$(VIEWS_DIR)/$(1).spef: $(VIEWS_WORK)/$(1).spef.sum
	@echo "views: $(1) parasitics"
	@$$(call views_run,$(1),handoff_parasitics.tcl,$(VIEWS_WORK)/$(1)_parasitics.log,slow,HANDOFF_SPEF=$$@)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)_$(corner).spef): $(VIEWS_DIR)/$(1).spef
	@ln -sfn $(1).spef $$@

$(VIEWS_WORK)/$(1)_scan.sum: $(VIEWS_WORK)/$(1).layout.sum $(if $(filter cre_top,$(1)),$(VIEWS_WORK)/cre_top_scan.tsv) FORCE
	@$$(call views_sum,$$@,$$(filter-out FORCE,$$^) $(FLOW_DIR)/handoff_scan.py)

$(VIEWS_DIR)/$(1)_scan.rst: $(VIEWS_WORK)/$(1)_scan.sum
	@echo "views: $(1) scan chains"
	@$(PYTHON) $(FLOW_DIR)/handoff_scan.py --level $(1) --revision $(REV) \
	  --report $(call out,$(1))/reports/scan_chains.rpt --out $$@ \
	  $(if $(filter cre_top,$(1)),--ports $(VIEWS_WORK)/cre_top_scan.tsv \
	    $(foreach part,$(PARTITIONS),--partition $(part)=$(call out,$(part))/reports/scan_chains.rpt))
endef

$(foreach level,$(LEVELS),$(eval $(call views_level_rule,$(level))))

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# Written by the tool after reading the project's constraints, then read
# back alone in a second session, which must time the layout alike.
define views_mode_rule
$(VIEWS_WORK)/$(1)_$(2).sdc.sum: $(VIEWS_WORK)/$(1).spef.sum FORCE
	@$$(call views_sum,$$@,$$< $(FLOW_DIR)/common.tcl $(FLOW_DIR)/handoff_sdc.tcl $(call views_mode_sdc,$(1),$(2)))

$(VIEWS_WORK)/$(1)_$(2).sdc.done: $(VIEWS_WORK)/$(1)_$(2).sdc.sum $(VIEWS_DIR)/$(1).spef
	@echo "views: $(1) constraints, $(2) mode"
	@$$(call views_run,$(1),handoff_sdc.tcl,$(VIEWS_WORK)/$(1)_$(2)_sdc.log,$(VIEWS_CORNERS),\
	  HANDOFF_ROLE=write HANDOFF_SPEF=$(VIEWS_DIR)/$(1).spef HANDOFF_MODE_SDC="$(call views_mode_sdc,$(1),$(2))" \
	  HANDOFF_SDC_OUT=$(VIEWS_DIR)/$(1)_$(2).sdc HANDOFF_PORTS=$(VIEWS_DIR)/$(1)_$(2)_ports.rpt \
	  HANDOFF_FIGURES=$(VIEWS_WORK)/$(1)_$(2).figures)
	@$$(call views_sdc_check,$(1),$(2),$(VIEWS_DIR)/$(1)_$(2).sdc,$(VIEWS_WORK)/$(1)_$(2))
	@touch $$@

$(addprefix $(VIEWS_DIR)/$(1)_$(2),.sdc _ports.rpt): $(VIEWS_WORK)/$(1)_$(2).sdc.done ;
endef

# views_sdc_check: level, mode, written constraints, prefix of the figures
views_sdc_check = ( $(call views_run,$(1),handoff_sdc.tcl,$(4)_check.log,$(VIEWS_CORNERS),\
  HANDOFF_ROLE=check HANDOFF_SPEF=$(VIEWS_DIR)/$(1).spef HANDOFF_SDC_OUT=$(3) \
  HANDOFF_FIGURES=$(4).check_figures) && \
  if ! cmp -s $(4).figures $(4).check_figures; then \
    diff $(4).figures $(4).check_figures | head -8; \
    echo "views: $(1) $(2): $(notdir $(3)) read alone times the layout otherwise"; exit 1; \
  fi )

$(foreach level,$(LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode_rule,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Partitions: the flow's abstracts and timing views
# ----------------------------------------------------------------------------
define views_copy_rule
$(VIEWS_WORK)/$(1).copies.sum: FORCE
	@$$(call views_sum,$$@,$(call views_flow_views,$(1)) $(VIEWS_MAKE))

$(VIEWS_DIR)/$(1).lef: $(VIEWS_WORK)/$(1).copies.sum
	@$$(call views_stamp,$(call out,$(1))/$(1).lef,$$@,$$(call views_lef_line,$(1),the abstract of flow/views.tcl))

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)_$(corner).lib): $(VIEWS_DIR)/$(1)_%.lib: $(VIEWS_WORK)/$(1).copies.sum
	@$$(call views_stamp,$(call out,$(1))/$(1)_$$*.lib,$$@,$$(call views_lib_line,$(1),$$*,the timing model of flow/views.tcl))
endef

$(foreach part,$(PARTITIONS),$(eval $(call views_copy_rule,$(part))))

# ----------------------------------------------------------------------------
# Top: timing views, abstract and scan ports
# ----------------------------------------------------------------------------
# The view keeps the scan paths, as the partitions' views do. scan_en is left
# free, and with it go the functional mode's scan exceptions and its case
# values on the partitions' scan outputs, which hold only with scan_en low.
# The driving cell is left out, since the model would count it into every
# arc. Exactly these five lines are dropped.
$(VIEWS_WORK)/cre_top_views.sdc.sum: FORCE
	@$(call views_sum,$@,$(call views_mode_sdc,cre_top,func) $(VIEWS_MAKE))

# views_top_sdc: constraints, view's constraints
views_top_sdc = cat $(1) > $(2).all && \
  { grep -v -e 'set_driving_cell' -e 'set_case_analysis 0 \[get_ports scan_en\]' \
    -e '-from \[get_ports scan_in\*\]' -e 'set_case_analysis 0 \[get_pins {u_bank?/scan_out' $(2).all > $(2); \
    dropped=$$(( $$(wc -l < $(2).all) - $$(wc -l < $(2)) )); test $$dropped -eq 5 || { \
    diff $(2).all $(2); echo "views: $$dropped lines dropped from the top's constraints, not 5"; rm -f $(2); false; }; }

$(VIEWS_WORK)/cre_top_views.sdc: $(VIEWS_WORK)/cre_top_views.sdc.sum
	@$(call views_top_sdc,$(call views_mode_sdc,cre_top,func),$@)

VIEWS_CORNER_SCRIPTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/handoff_corner.tcl $(FLOW_DIR)/cre_top/setup.tcl $(VIEWS_MAKE)
views_top_lib_line = $(call views_lib_line,cre_top,$(1),the timing model of flow/handoff_corner.tcl)
views_top_line = $(call views_lef_line,cre_top,the abstract of flow/handoff_corner.tcl)
views_top_lef  = $(call views_stamp,$(VIEWS_WORK)/cre_top.lef,$(VIEWS_DIR)/cre_top.lef,$(views_top_line))

define views_corner_rule
$(VIEWS_WORK)/cre_top_$(1).sum: $(VIEWS_WORK)/cre_top.spef.sum $(VIEWS_WORK)/cre_top_views.sdc FORCE
	@$$(call views_sum,$$@,$$(filter-out FORCE,$$^) $(VIEWS_CORNER_SCRIPTS))

$(VIEWS_WORK)/cre_top_$(1).done: $(VIEWS_WORK)/cre_top_$(1).sum $(VIEWS_DIR)/cre_top.spef
	@echo "views: cre_top timing view, $(1)"
	@$$(call views_run,cre_top,handoff_corner.tcl,$(VIEWS_WORK)/cre_top_$(1).log,$(1),\
	  FLOW_SDC=$(VIEWS_WORK)/cre_top_views.sdc HANDOFF_SPEF=$(VIEWS_DIR)/cre_top.spef \
	  HANDOFF_LATENCY=$(VIEWS_DIR)/cre_top_$(1).latency)
	@$$(call views_stamp,$(VIEWS_WORK)/cre_top_$(1).lib,$(VIEWS_DIR)/cre_top_$(1).lib,$$(call views_top_lib_line,$(1)))
	$(if $(filter slow,$(1)),@$$(views_top_lef))
	@touch $$@

$(addprefix $(VIEWS_DIR)/cre_top_$(1),.lib .latency): $(VIEWS_WORK)/cre_top_$(1).done ;
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_rule,$(corner))))

$(VIEWS_DIR)/cre_top.lef: $(VIEWS_WORK)/cre_top_slow.done ;

$(VIEWS_WORK)/cre_top_scan.tsv.sum: $(VIEWS_WORK)/cre_top.layout.sum FORCE
	@$(call views_sum,$@,$< $(FLOW_DIR)/common.tcl $(FLOW_DIR)/handoff_scan.tcl)

$(VIEWS_WORK)/cre_top_scan.tsv: $(VIEWS_WORK)/cre_top_scan.tsv.sum
	@echo "views: cre_top scan ports"
	@$(call views_run,cre_top,handoff_scan.tcl,$(VIEWS_WORK)/cre_top_scan.log,slow,HANDOFF_SCAN_PORTS=$@)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
VIEWS_FILES := $(foreach level,$(LEVELS),$(addprefix $(VIEWS_DIR)/$(level),.gds .v _logic.v .lef .spef \
  $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc) $(VIEWS_MODES:%=_%_ports.rpt) \
  _scan.rst)) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/cre_top_%.latency)
VIEWS_KEPT_FILES := $(foreach level,$(LEVELS),$(addprefix $(VIEWS_DIR)/$(level),.lef $(VIEWS_CORNERS:%=_%.lib)))

views:
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files
	@echo "views: $(REV) revision in $(VIEWS_DIR)"
	@for file in $(VIEWS_FILES); do printf '%12d  %s\n' $$(stat -L -c %s $$file) $$(basename $$file); done

views-files: $(VIEWS_FILES)

# Abstracts and timing views under VIEWS_KEEP_MAX bytes are kept in the
# repository. A larger one is not, and an earlier copy of it goes.
views-keep: views
	@mkdir -p $(VIEWS_KEPT)
	@for file in $(VIEWS_KEPT_FILES); do \
	  name=$$(basename $$file); size=$$(stat -c %s $$file); \
	  if [ $$size -lt $(VIEWS_KEEP_MAX) ]; then \
	    cp $$file $(VIEWS_KEPT)/$$name; echo "views: kept $$name, $$size bytes"; \
	  else \
	    rm -f $(VIEWS_KEPT)/$$name; echo "views: $$name not kept, $$size bytes"; \
	  fi; \
	done

.PHONY: views views-files views-keep

# ----------------------------------------------------------------------------
# Checks of the views on bad inputs
# ----------------------------------------------------------------------------
# Each must fail here: the top's abstract with its reserved tracks moved one
# track onto the supply straps, the bank's constraints as written in the
# project and with one port delay changed after writing, the top's traced
# scan ports with two outputs swapped, the top's view constraints with one
# more driving cell, and a view whose first line is no comment.
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest

# views_must_fail: what is tried, command, log, message the log must hold
views_must_fail = if $(2); then echo "views-selftest: $(1) passed"; exit 1; fi; \
  grep -q -e '$(4)' $(3) || { tail -5 $(3); echo "views-selftest: $(1) failed for another reason"; exit 1; }; \
  echo "views-selftest: $(1) failed as it should"

views-selftest: $(VIEWS_DIR)/cre_top.spef $(VIEWS_WORK)/cre_top_views.sdc $(VIEWS_DIR)/cre_bank_func.sdc \
    $(VIEWS_WORK)/cre_top_scan.tsv $(VIEWS_DIR)/cre_bank.lef
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	@$(call views_must_fail,abstract with moved reserved tracks,\
	  $(call views_session,cre_top,handoff_corner.tcl,$(VIEWS_SELFTEST)/moved_tracks.log,slow,\
	    FLOW_SDC=$(VIEWS_WORK)/cre_top_views.sdc HANDOFF_SPEF=$(VIEWS_DIR)/cre_top.spef \
	    HANDOFF_WORK=$(VIEWS_SELFTEST) HANDOFF_LATENCY=$(VIEWS_SELFTEST)/cre_top_slow.latency \
	    HANDOFF_RESERVED_SHIFT=1),$(VIEWS_SELFTEST)/moved_tracks.log,shapes on reserved tracks of M7)
	@$(call views_must_fail,constraints as written in the project,\
	  $(call views_session,cre_bank,handoff_sdc.tcl,$(VIEWS_SELFTEST)/unresolved.log,$(VIEWS_CORNERS),\
	    HANDOFF_ROLE=check HANDOFF_SPEF=$(VIEWS_DIR)/cre_bank.spef HANDOFF_SDC_OUT=$(SDC_cre_bank) \
	    HANDOFF_FIGURES=$(VIEWS_SELFTEST)/unresolved.figures),$(VIEWS_SELFTEST)/unresolved.log,still needs)
	@sed '0,/^set_input_delay 480.0000 /s//set_input_delay 470.0000 /' $(VIEWS_DIR)/cre_bank_func.sdc \
	  > $(VIEWS_SELFTEST)/changed.sdc
	@cp $(VIEWS_WORK)/cre_bank_func.figures $(VIEWS_SELFTEST)/changed.figures
	@$(call views_must_fail,constraints with one port delay changed,\
	  $(call views_sdc_check,cre_bank,func,$(VIEWS_SELFTEST)/changed.sdc,$(VIEWS_SELFTEST)/changed) \
	  > $(VIEWS_SELFTEST)/changed.out 2>&1,$(VIEWS_SELFTEST)/changed.out,times the layout otherwise)
	@awk -F '\t' -v OFS='\t' '$$1 == "scan_out[15]" { $$1 = "scan_out[16]"; print; next } \
	  $$1 == "scan_out[16]" { $$1 = "scan_out[15]" } { print }' \
	  $(VIEWS_WORK)/cre_top_scan.tsv > $(VIEWS_SELFTEST)/swapped.tsv
	@$(call views_must_fail,scan ports with two outputs swapped,\
	  $(PYTHON) $(FLOW_DIR)/handoff_scan.py --level cre_top --revision $(REV) \
	    --report $(call out,cre_top)/reports/scan_chains.rpt --ports $(VIEWS_SELFTEST)/swapped.tsv \
	    $(foreach part,$(PARTITIONS),--partition $(part)=$(call out,$(part))/reports/scan_chains.rpt) \
	    --out $(VIEWS_SELFTEST)/swapped.rst > $(VIEWS_SELFTEST)/swapped.log 2>&1,$(VIEWS_SELFTEST)/swapped.log,comes from)
	@echo 'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]' > $(VIEWS_SELFTEST)/extra.sdc
	@$(call views_must_fail,view constraints with one more driving cell,\
	  ( $(call views_top_sdc,$(call views_mode_sdc,cre_top,func) $(VIEWS_SELFTEST)/extra.sdc,$(VIEWS_SELFTEST)/extra_views.sdc) ) \
	  > $(VIEWS_SELFTEST)/extra.log 2>&1,$(VIEWS_SELFTEST)/extra.log,lines dropped)
	@tail -n +2 $(VIEWS_DIR)/cre_bank.lef > $(VIEWS_SELFTEST)/headless.lef
	@$(call views_must_fail,view without a first comment line,\
	  ( $(call views_stamp,$(VIEWS_SELFTEST)/headless.lef,$(VIEWS_SELFTEST)/stamped.lef,# headless) ) \
	  > $(VIEWS_SELFTEST)/headless.log 2>&1,$(VIEWS_SELFTEST)/headless.log,begins with no comment line)

.PHONY: views-selftest
