# ============================================================================
# xcheck.mk : reset runs and flat timing
# ============================================================================

# ----------------------------------------------------------------------------
# Reset runs from unknown and random start states, in poppy
# ----------------------------------------------------------------------------

XCHECK_DIR       ?= build/xcheck
XCHECK_REV       ?= $(or $(REV),base)
XCHECK_THREADS   ?= 2
XCHECK_SEED      ?= 1
XCHECK_SEQUENCES := apb together core_first apb_first core_after_apb traffic sweep
XCHECK_VIEWS     := rtl gates
ASAP7_STDCELL    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Every flop and memory of cre_top starts from values drawn from the seed,
# and the simulator keeps cre_top in two states. Two-state netlists run at
# about 35 ns of simulated time a second, so the long runs stay on the RTL.
XCHECK_RANDOM_OPTIONS   = --two-state=random:$(XCHECK_SEED) --two-state-module cre_top \
                          +memory_seed=$(XCHECK_SEED) --seed $(XCHECK_SEED)
XCHECK_RANDOM_SEQUENCES := together core_first apb_first core_after_apb traffic sweep
XCHECK_RANDOM_GATES     := together core_first apb_first core_after_apb

XCHECK_BENCH    := tb/cre_reset_xcheck.sv
XCHECK_NETLISTS ?= $(foreach level,cre_top cre_bank cre_replication,build/synth/$(level)/$(XCHECK_REV)/netlist.v)
XCHECK_RTL      := $(sort $(wildcard rtl/common/*.v rtl/bank/*.v rtl/replication/*.v rtl/top/*.v))
XCHECK_MACROS   := $(sort $(wildcard rtl/macros/*.v))
XCHECK_BAD_CASE := tests/cases/xcheck_pready_no_reset.sed

xcheck_define_base  :=
xcheck_define_final := +define+CRE_FINAL_DROP

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has models of its RVT cells only. LVT and SLVT cells have the same
# function, so their models are the RVT files with the cell names renamed.
XCHECK_CELL_DIR  := $(XCHECK_DIR)/cells
xcheck_kit_cells := $(sort $(wildcard $(ASAP7_STDCELL)/asap7sc7p5t_*_RVT_*.v))
xcheck_vt_cells  := $(foreach vt,LVT SLVT,\
                      $(patsubst $(ASAP7_STDCELL)/%,$(XCHECK_CELL_DIR)/%,$(subst _RVT_,_$(vt)_,$(xcheck_kit_cells))))
xcheck_seq_cells := $(filter %_SEQ_RVT_TT_220101.v,$(xcheck_kit_cells))

$(xcheck_vt_cells):
	@mkdir -p $(@D)
	@vt=$$(echo $(@F) | sed -E 's/.*_(S?L)VT_.*/\1/'); \
	  source=$(ASAP7_STDCELL)/$$(echo $(@F) | sed -E 's/_S?LVT_/_RVT_/'); \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# xcheck-run FOLDER SEQUENCE SOURCES OPTIONS
# A run passes on exit 0 with XCHECK PASS as the last line of its log.
# Specify blocks are left out, because the netlists carry no delays and the
# check is on values only.
define xcheck-run
	@mkdir -p $(XCHECK_DIR)/$(1)
	@poppy sim +incdir+rtl $(4) $(3) $(XCHECK_BENCH) --top cre_reset_xcheck \
	    --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) +sequence=$(2) \
	    > $(XCHECK_DIR)/$(1)/$(2).log 2>&1 ; \
	  status=$$? ; \
	  last=$$(tail -n 1 $(XCHECK_DIR)/$(1)/$(2).log) ; \
	  verdict=$$(grep -E '^XCHECK (PASS|FAIL)$$' $(XCHECK_DIR)/$(1)/$(2).log | tail -n 1) ; \
	  printf '%-22s %-16s %s (exit %s)\n' $(1) $(2) "$${verdict:-no verdict}" $$status ; \
	  test $$status -eq 0 && test "$$last" = "XCHECK PASS"
endef

xcheck_rtl_sources  = $(XCHECK_RTL) $(XCHECK_MACROS) $(xcheck_seq_cells)
xcheck_gate_sources = $(1) $(XCHECK_MACROS) $(xcheck_kit_cells) $(xcheck_vt_cells)

XCHECK_RANDOM_TARGETS := $(addprefix xcheck-random-rtl-,$(XCHECK_RANDOM_SEQUENCES)) \
                         $(addprefix xcheck-random-gates-,$(XCHECK_RANDOM_GATES))

.PHONY: xcheck xcheck-rtl xcheck-gates xcheck-random xcheck-inputs xcheck-selftest
.PHONY: $(foreach view,$(XCHECK_VIEWS),$(addprefix xcheck-$(view)-,$(XCHECK_SEQUENCES))) $(XCHECK_RANDOM_TARGETS)

xcheck-inputs: $(xcheck_vt_cells)
	@test -n "$(xcheck_kit_cells)" || { echo "xcheck: no cell models in $(ASAP7_STDCELL)"; exit 1; }
	@for file in $(XCHECK_NETLISTS); do \
	  test -f $$file || { echo "xcheck: missing netlist $$file"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# RTL and netlist runs
# ----------------------------------------------------------------------------

# From an unknown state, in four states
$(addprefix xcheck-rtl-,$(XCHECK_SEQUENCES)): xcheck-rtl-%:
	$(call xcheck-run,$(XCHECK_REV)-rtl,$*,$(xcheck_rtl_sources),$(xcheck_define_$(XCHECK_REV)))

$(addprefix xcheck-gates-,$(XCHECK_SEQUENCES)): xcheck-gates-%: xcheck-inputs
	$(call xcheck-run,$(XCHECK_REV)-gates,$*,$(call xcheck_gate_sources,$(XCHECK_NETLISTS)),-nospecify $(xcheck_define_$(XCHECK_REV)))

# From a random state, in two states
$(addprefix xcheck-random-rtl-,$(XCHECK_RANDOM_SEQUENCES)): xcheck-random-rtl-%:
	$(call xcheck-run,$(XCHECK_REV)-random$(XCHECK_SEED)-rtl,$*,$(xcheck_rtl_sources),\
	  $(xcheck_define_$(XCHECK_REV)) $(XCHECK_RANDOM_OPTIONS))

$(addprefix xcheck-random-gates-,$(XCHECK_RANDOM_GATES)): xcheck-random-gates-%: xcheck-inputs
	$(call xcheck-run,$(XCHECK_REV)-random$(XCHECK_SEED)-gates,$*,$(call xcheck_gate_sources,$(XCHECK_NETLISTS)),\
	  -nospecify $(xcheck_define_$(XCHECK_REV)) $(XCHECK_RANDOM_OPTIONS))

# Every run, going on after a failure
xcheck-rtl xcheck-gates: xcheck-%:
	@status=0 ; \
	for sequence in $(XCHECK_SEQUENCES) ; do \
	  $(MAKE) -f tools/xcheck.mk --no-print-directory xcheck-$*-$$sequence || status=1 ; \
	done ; \
	exit $$status

xcheck-random:
	@status=0 ; \
	for target in $(XCHECK_RANDOM_TARGETS) ; do \
	  $(MAKE) -f tools/xcheck.mk --no-print-directory $$target || status=1 ; \
	done ; \
	exit $$status

xcheck:
	@status=0 ; \
	$(MAKE) -f tools/xcheck.mk --no-print-directory xcheck-rtl || status=1 ; \
	$(MAKE) -f tools/xcheck.mk --no-print-directory xcheck-gates || status=1 ; \
	$(MAKE) -f tools/xcheck.mk --no-print-directory xcheck-random || status=1 ; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The top's netlist with the pready flop cut off from its reset must fail
# the APB reset run, and fail on pready.
xcheck-selftest: xcheck-inputs
	@mkdir -p $(XCHECK_DIR)/selftest
	@sed -f $(XCHECK_BAD_CASE) $(word 1,$(XCHECK_NETLISTS)) > $(XCHECK_DIR)/selftest/cre_top.v
	@changed=$$(diff $(word 1,$(XCHECK_NETLISTS)) $(XCHECK_DIR)/selftest/cre_top.v | grep -c '^>') ; \
	  test $$changed -eq 1 || { echo "xcheck-selftest: $$changed lines changed by $(XCHECK_BAD_CASE), expected 1"; exit 1; }
	@if $(MAKE) -f tools/xcheck.mk --no-print-directory xcheck-run-selftest ; then \
	  echo "xcheck-selftest: the bad netlist passed" ; exit 1 ; \
	fi ; \
	grep -q 'pready is x after reset' $(XCHECK_DIR)/selftest/apb.log || \
	  { echo "xcheck-selftest: failed, but not on pready" ; tail -5 $(XCHECK_DIR)/selftest/apb.log ; exit 1 ; } ; \
	echo "xcheck-selftest: the bad netlist failed on pready, as expected"

.PHONY: xcheck-run-selftest
xcheck-run-selftest:
	$(call xcheck-run,selftest,apb,$(call xcheck_gate_sources,$(XCHECK_DIR)/selftest/cre_top.v $(wordlist 2,3,$(XCHECK_NETLISTS))),-nospecify)

# Each further run on a copy of the RTL with one line changed by a case in
# tests/cases. Fields: run, RTL file, start, message the run must print.
xcheck_bad_core_after_apb := core_reset_from_presetn rtl/top/cre_top.v    unknown ingress0_ready.is.1.while.the.core.is.in.reset
xcheck_bad_traffic        := ready_not_gated      rtl/top/cre_top.v       unknown ingress0_ready.is.1
xcheck_bad_sweep          := reset_error_lost     rtl/top/cre_bridge_core.v unknown reads.00000000,.expected.4352
xcheck_bad_together       := pready_set_in_reset  rtl/top/cre_apb_slave.v random  pready.is.1.while.the.APB.side.is.in.reset

XCHECK_BAD_RUNS := core_after_apb traffic sweep together

.PHONY: $(addprefix xcheck-selftest-,$(XCHECK_BAD_RUNS)) xcheck-run-bad

$(addprefix xcheck-selftest-,$(XCHECK_BAD_RUNS)): xcheck-selftest-%:
	@set -- $(xcheck_bad_$*) ; \
	  case=tests/cases/xcheck_$$1.sed ; file=$$2 ; start=$$3 ; message=$$(echo $$4 | tr . ' ') ; \
	  folder=$(XCHECK_DIR)/bad-$* ; \
	  mkdir -p $$folder ; \
	  sed -f $$case $$file > $$folder/$$(basename $$file) ; \
	  changed=$$(diff $$file $$folder/$$(basename $$file) | grep -c '^>') ; \
	  test $$changed -eq 1 || { echo "$@: $$changed lines changed by $$case, expected 1"; exit 1; } ; \
	  if $(MAKE) -f tools/xcheck.mk --no-print-directory xcheck-run-bad BAD_RUN=$* BAD_FILE=$$file \
	      BAD_START=$$start ; then \
	    echo "$@: the RTL changed by $$case passed" ; exit 1 ; \
	  fi ; \
	  grep -q "$$message" $$folder/$*.log || \
	    { echo "$@: failed, but without '$$message'" ; tail -5 $$folder/$*.log ; exit 1 ; } ; \
	  echo "$@: the RTL changed by $$case failed with '$$message', as expected"

xcheck_bad_options_unknown :=
xcheck_bad_options_random   = $(XCHECK_RANDOM_OPTIONS)

xcheck-run-bad:
	$(call xcheck-run,bad-$(BAD_RUN),$(BAD_RUN),\
	  $(XCHECK_DIR)/bad-$(BAD_RUN)/$(notdir $(BAD_FILE)) $(filter-out $(BAD_FILE),$(XCHECK_RTL)) \
	  $(XCHECK_MACROS) $(xcheck_seq_cells),$(xcheck_define_$(XCHECK_REV)) $(xcheck_bad_options_$(BAD_START)))

# ----------------------------------------------------------------------------
# Flat timing, in laypnr
# ----------------------------------------------------------------------------

# A level's netlist and SPEF are taken from its sign-off output folder, in
# build/signoff/LEVEL, where the SPEF is named after the kit's corner (SS,
# FF) as the timing folders there are. FLAT_NETLIST_LEVEL and
# FLAT_SPEF_LEVEL_CORNER name other files. The final drop's runs and
# results carry the suffix -final and _final.
FLAT_REV         ?= $(or $(REV),base)
FLAT_DIR         ?= build/flat_timing$(if $(filter final,$(FLAT_REV)),_final)
FLAT_RUN_SUFFIX  ?= $(if $(filter final,$(FLAT_REV)),-final)
FLAT_DATA        ?= final
FLAT_LEVEL_DIR   ?= build/signoff
FLAT_TREE        ?= 1
FLAT_THREADS     ?= 2
FLAT_EXE         ?= laypnr
FLAT_PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
FLAT_MODES       := func shift
FLAT_CORNERS     := slow fast
FLAT_LEVELS      := cre_top cre_bank cre_replication
FLAT_INSTANCES_cre_bank        := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_INSTANCES_cre_replication := u_replication
FLAT_SCRIPT      := scripts/flat_timing.tcl
FLAT_SPEF_NAME_slow ?= SS
FLAT_SPEF_NAME_fast ?= FF

flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(FLAT_LEVEL_DIR)/$(1)$(FLAT_RUN_SUFFIX)/layout/final.v)
flat_spef    = $(or $(FLAT_SPEF_$(1)_$(2)),$(FLAT_LEVEL_DIR)/$(1)$(FLAT_RUN_SUFFIX)/parasitics/$(FLAT_SPEF_NAME_$(2)).spef)
flat_blocks  = $(foreach level,cre_bank cre_replication,\
                 $(foreach instance,$(FLAT_INSTANCES_$(level)),$(instance) $(call flat_spef,$(level),$(1))))

# flat-session MODE CORNER
define flat-session
	@mkdir -p $(FLAT_DIR)/$(FLAT_DATA)
	@FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_OUT=$(FLAT_DIR)/$(FLAT_DATA) FLAT_DATA=$(FLAT_DATA) \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/cre_top_$(1).sdc FLAT_TREE=$(FLAT_TREE) \
	  FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))" \
	  FLAT_TOP_SPEF=$(call flat_spef,cre_top,$(2)) \
	  FLAT_BLOCK_SPEFS="$(strip $(call flat_blocks,$(2)))" \
	  $(FLAT_EXE) -threads $(FLAT_THREADS) -no_splash -exit $(FLAT_SCRIPT) \
	  > $(FLAT_DIR)/$(FLAT_DATA)/$(1)_$(2).log 2>&1 ; \
	status=$$? ; \
	if [ $$status -ne 0 ] ; then \
	  grep -h 'flat timing:\|^Error\|ERROR' $(FLAT_DIR)/$(FLAT_DATA)/$(1)_$(2).log | tail -5 ; \
	  echo "flat-timing-$(1)-$(2): failed (exit $$status)" ; exit 1 ; \
	fi ; \
	grep -h '^flat timing: mode' $(FLAT_DIR)/$(FLAT_DATA)/$(1)_$(2).log
endef

FLAT_TARGETS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-placed flat-timing-placed-inputs flat-timing-selftest $(FLAT_TARGETS)

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval flat-timing-$(mode)-$(corner): ; $$(call flat-session,$(mode),$(corner)))))

# One session a mode and corner, going on after a failure
flat-timing:
	@status=0 ; \
	for target in $(FLAT_TARGETS) ; do \
	  $(MAKE) -f tools/xcheck.mk --no-print-directory $$target || status=1 ; \
	done ; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing of the placed levels
# ----------------------------------------------------------------------------

# Until a whole run is made, each level's netlist and placement estimate are
# written from its placed database, in the folder layout of sign-off. The
# estimate takes the same wire values at both corners.
FLAT_PLACED_REV    ?= $(FLAT_REV)
FLAT_PLACED_INPUTS := $(FLAT_DIR)/placed-inputs
flat_placed_lefs_cre_top = $(foreach level,cre_bank cre_replication,build/pnr/$(level)/$(FLAT_PLACED_REV)/$(level).lef)

flat-timing-placed-inputs:
	@set -e ; for level in $(FLAT_LEVELS) ; do \
	  folder=$(FLAT_PLACED_INPUTS)/$$level ; \
	  mkdir -p $$folder/layout $$folder/parasitics ; \
	  lefs="$(flat_placed_lefs_cre_top)" ; \
	  if [ $$level != cre_top ] ; then lefs= ; fi ; \
	  if ! FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_OUT=$$folder FLAT_EXPORT_DB=build/pnr/$$level/$(FLAT_PLACED_REV)/place.odb \
	      FLAT_EXPORT_LEFS="$$lefs" FLAT_EXPORT_NETLIST=$$folder/layout/final.v \
	      FLAT_EXPORT_SPEF=$$folder/parasitics/$(FLAT_SPEF_NAME_slow).spef \
	      $(FLAT_EXE) -threads $(FLAT_THREADS) -no_splash -exit $(FLAT_SCRIPT) > $$folder/export.log 2>&1 ; then \
	    tail -5 $$folder/export.log ; echo "flat-timing-placed-inputs: $$level failed" ; exit 1 ; \
	  fi ; \
	  ln -sfn $(FLAT_SPEF_NAME_slow).spef $$folder/parasitics/$(FLAT_SPEF_NAME_fast).spef ; \
	  echo "flat-timing-placed-inputs: $$level written to $$folder" ; \
	done

# The same from each level's finished layout, with extracted parasitics and
# the clock trees built.
FLAT_ROUTED_INPUTS := $(FLAT_DIR)/routed-inputs

.PHONY: flat-timing-routed flat-timing-routed-inputs
flat-timing-routed-inputs:
	@set -e ; for level in $(FLAT_LEVELS) ; do \
	  folder=$(FLAT_ROUTED_INPUTS)/$$level ; \
	  mkdir -p $$folder/layout $$folder/parasitics ; \
	  lefs="$(flat_placed_lefs_cre_top)" ; \
	  if [ $$level != cre_top ] ; then lefs= ; fi ; \
	  if ! FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_OUT=$$folder FLAT_EXPORT_DB=build/pnr/$$level/$(FLAT_PLACED_REV)/finish.odb \
	      FLAT_EXPORT_ROUTED=1 FLAT_EXPORT_LEFS="$$lefs" FLAT_EXPORT_NETLIST=$$folder/layout/final.v \
	      FLAT_EXPORT_SPEF=$$folder/parasitics/$(FLAT_SPEF_NAME_slow).spef \
	      $(FLAT_EXE) -threads $(FLAT_THREADS) -no_splash -exit $(FLAT_SCRIPT) > $$folder/export.log 2>&1 ; then \
	    tail -5 $$folder/export.log ; echo "flat-timing-routed-inputs: $$level failed" ; exit 1 ; \
	  fi ; \
	  ln -sfn $(FLAT_SPEF_NAME_slow).spef $$folder/parasitics/$(FLAT_SPEF_NAME_fast).spef ; \
	  echo "flat-timing-routed-inputs: $$level written to $$folder" ; \
	done

flat-timing-routed: flat-timing-routed-inputs
	@$(MAKE) -f tools/xcheck.mk --no-print-directory flat-timing \
	  FLAT_DATA=routed FLAT_LEVEL_DIR=$(FLAT_ROUTED_INPUTS) FLAT_RUN_SUFFIX= FLAT_TREE=1

# Placed data has no clock tree, so its clocks are ideal.
flat-timing-placed: flat-timing-placed-inputs
	@$(MAKE) -f tools/xcheck.mk --no-print-directory flat-timing \
	  FLAT_DATA=placed FLAT_LEVEL_DIR=$(FLAT_PLACED_INPUTS) FLAT_RUN_SUFFIX= FLAT_TREE=0

# ----------------------------------------------------------------------------
# Flat timing on bad inputs
# ----------------------------------------------------------------------------

# A missing bank SPEF, and the replication's SPEF read for a bank, must both
# end the session with an error.
flat-timing-selftest: flat-timing-placed-inputs
	@for case in missing swapped ; do \
	  if [ $$case = missing ] ; then spef=$(FLAT_PLACED_INPUTS)/cre_bank/parasitics/absent.spef ; \
	  else spef=$(FLAT_PLACED_INPUTS)/cre_replication/parasitics/$(FLAT_SPEF_NAME_slow).spef ; fi ; \
	  if $(MAKE) -f tools/xcheck.mk --no-print-directory flat-timing-func-slow FLAT_DATA=selftest-$$case \
	      FLAT_LEVEL_DIR=$(FLAT_PLACED_INPUTS) FLAT_TREE=0 FLAT_SPEF_cre_bank_slow=$$spef > /dev/null 2>&1 ; then \
	    echo "flat-timing-selftest: the $$case SPEF passed" ; exit 1 ; \
	  fi ; \
	  test ! -e $(FLAT_DIR)/selftest-$$case/func_slow.summary || \
	    { echo "flat-timing-selftest: the $$case SPEF left a summary" ; exit 1 ; } ; \
	  echo "flat-timing-selftest: the $$case SPEF failed, as expected:" ; \
	  grep -h 'flat timing:\|ERROR' $(FLAT_DIR)/selftest-$$case/func_slow.log | tail -1 ; \
	done
