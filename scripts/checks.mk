# ============================================================================
# checks.mk : scan, SLVT share, drop split and outline fit
# ============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_OUT      ?= $(CHECKS_ROOT)/build/checks
CHECKS_REV      ?= base
CHECKS_THREADS  ?= 2
CHECKS_PYTHON   ?= python3
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DEFINES  ?= $(CHECKS_ROOT)/rtl/cre_defines.vh
CHECKS_LEVELS   := cre_bank cre_replication cre_top
CHECKS_SELFTEST := $(CHECKS_OUT)/selftest

checks_level_dir = $(CHECKS_ROOT)/build/pnr/$(1)/$(CHECKS_REV)
checks_define    = $(shell sed -n 's/^`define $(1) *\([0-9][0-9]*\).*/\1/p' $(CHECKS_DEFINES))

# A stage left from an earlier run can be older than the placement in front
# of it, so the newest file is taken rather than the furthest stage. The
# finished layout is read from its netlist without fill, decap and taps,
# which have no simulation models.
checks_newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))

.PHONY: checks checks-selftest
checks: check-scan check-slvt check-ir-split check-outline-fit
checks-selftest: check-scan-selftest check-slvt-selftest check-ir-split-selftest check-outline-fit-selftest

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_MARGIN := 64
SCAN_SEED   ?= 1
SCAN_STAGES := final_logic.v droute.odb groute.odb cts.odb place.odb
SCAN_OUT    := $(CHECKS_OUT)/scan
SCAN_CELLS  := $(SCAN_OUT)/cells
SCAN_MODELS := $(wildcard $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)

$(foreach level,$(CHECKS_LEVELS),$(eval SCAN_LAYOUT_$(level) ?= \
  $(call checks_newest,$(addprefix $(call checks_level_dir,$(level))/,$(SCAN_STAGES)))))

scan_report  = $(call checks_level_dir,$(1))/reports/scan_chains.rpt
scan_netlist = $(SCAN_OUT)/$(1)/netlist.v
scan_lefs    = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeram_256x64.lef $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef \
  $(if $(filter cre_top,$(1)),$(foreach part,cre_bank cre_replication,$(call checks_level_dir,$(part))/$(part).lef))

# The partitions' chains follow the top's own on its scan ports, banks 0 to
# 3 and then the replication, as the top's RTL connects them.
scan_first_bit = $(shell echo $$(( $(call checks_define,CRE_TOP_CHAINS) + $(1) * $(call checks_define,CRE_BANK_CHAINS) )))
scan_partitions_cre_top = $(foreach bank,0 1 2 3,--partition $(call scan_report,cre_bank) $(call scan_first_bit,$(bank))) \
  --partition $(call scan_report,cre_replication) $(call scan_first_bit,4)
scan_sources_cre_top = $(call scan_netlist,cre_bank) $(call scan_netlist,cre_replication)

# The kit models RVT cells only, so the LVT and SLVT models are renamed
# copies. Each flop's output is given 10 ps, so that behind a zero-delay
# clock tree no flop can take the bit that its neighbour takes on that edge.
$(SCAN_CELLS)/models.f: $(SCAN_MODELS)
	@test -n "$(SCAN_MODELS)" || { echo "scan_shift: FAIL no cell models in $(CHECKS_PLATFORM)/verilog/stdcell"; exit 1; }
	rm -rf $(SCAN_CELLS)
	mkdir -p $(SCAN_CELLS)
	for model in $(SCAN_MODELS); do \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g; s/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /" $$model \
	      > $(SCAN_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	grep -q 'buf #0.01 (QN, ' $(SCAN_CELLS)/asap7sc7p5t_SEQ_*_R.v
	cp $(CHECKS_PLATFORM)/verilog/stdcell/empty.v $(SCAN_CELLS)/
	ls $(SCAN_CELLS)/*.v $(CHECKS_ROOT)/rtl/macros/*.v > $@

.PHONY: $(addprefix scan-netlist-,$(CHECKS_LEVELS))
$(addprefix scan-netlist-,$(CHECKS_LEVELS)): scan-netlist-%:
	@test -n "$(SCAN_LAYOUT_$*)" || { echo "scan_shift: FAIL no layout of $* in $(call checks_level_dir,$*)"; exit 1; }
	@mkdir -p $(SCAN_OUT)/$*
	@echo "scan_shift: $* from $(SCAN_LAYOUT_$*)"
	@case "$(SCAN_LAYOUT_$*)" in \
	  *.v) cp $(SCAN_LAYOUT_$*) $(call scan_netlist,$*) ;; \
	  *) SCAN_LAYOUT=$(SCAN_LAYOUT_$*) SCAN_LEFS="$(call scan_lefs,$*)" SCAN_NETLIST=$(call scan_netlist,$*) \
	       $(call checks_router,$(CHECKS_ROOT)/scripts/scan_shift.tcl,$(CHECKS_THREADS),$(SCAN_OUT)/$*/netlist.log) \
	     || { tail -20 $(SCAN_OUT)/$*/netlist.log; exit 1; } ;; \
	esac

# scan_shift: level, netlist, testbench folder. Fails unless the run's last
# line is SCAN PASS.
define scan_shift
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py bench --netlist $(2) --top $(1) \
	  --chains $(call scan_report,$(1)) $(scan_partitions_$(1)) --margin $(SCAN_MARGIN) --out $(3)/scan_shift_tb.sv
	cat $(SCAN_CELLS)/models.f > $(3)/files.f
	printf '%s\n' $(scan_sources_$(1)) $(2) $(3)/scan_shift_tb.sv >> $(3)/files.f
	@$(call checks_shift_run,$(3)/files.f,$(SCAN_SEED),$(CHECKS_THREADS),$(3)/shift.log) ; \
	  grep '^scan_shift:' $(3)/shift.log | head -12 ; \
	  last=$$(tail -n 1 $(3)/shift.log) ; \
	  echo "scan_shift: $(1) $$last" ; \
	  test "$$last" = "SCAN PASS"
endef

.PHONY: check-scan $(addprefix check-scan-,$(CHECKS_LEVELS))
check-scan: $(addprefix check-scan-,$(CHECKS_LEVELS))

check-scan-cre_top: scan-netlist-cre_bank scan-netlist-cre_replication
$(addprefix check-scan-,$(CHECKS_LEVELS)): check-scan-%: $(SCAN_CELLS)/models.f scan-netlist-%
	$(call scan_shift,$*,$(call scan_netlist,$*),$(SCAN_OUT)/$*)

# The last flops of the bank's chains 0 and 1 swap their scan inputs. Both
# chains keep their lengths, so only the shifted data can show the fault.
.PHONY: check-scan-selftest
check-scan-selftest: $(SCAN_CELLS)/models.f scan-netlist-cre_bank
	mkdir -p $(CHECKS_SELFTEST)/scan
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py swap --netlist $(call scan_netlist,cre_bank) \
	  --chains $(call scan_report,cre_bank) --out $(CHECKS_SELFTEST)/scan/swapped.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-selftest-run > $(CHECKS_SELFTEST)/scan/make.log 2>&1; then \
	  cat $(CHECKS_SELFTEST)/scan/make.log; echo "scan_shift: the swapped chains passed"; exit 1; \
	fi
	@grep '^scan_shift:' $(CHECKS_SELFTEST)/scan/shift.log
	@grep -q '2 chains failed' $(CHECKS_SELFTEST)/scan/shift.log
	@echo "scan_shift: the swapped chains failed as they should"

.PHONY: scan-selftest-run
scan-selftest-run:
	$(call scan_shift,cre_bank,$(CHECKS_SELFTEST)/scan/swapped.v,$(CHECKS_SELFTEST)/scan)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
SLVT_LIMIT  := 28
SLVT_STAGES := final.def placed.def

$(foreach level,$(CHECKS_LEVELS),$(eval SLVT_INPUT_$(level) ?= \
  $(call checks_newest,$(addprefix $(call checks_level_dir,$(level))/,$(SLVT_STAGES)))))

.PHONY: check-slvt $(addprefix check-slvt-,$(CHECKS_LEVELS)) check-slvt-selftest
check-slvt:
	@status=0 ; \
	for level in $(CHECKS_LEVELS) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-slvt-$$level || status=1 ; \
	done ; \
	exit $$status

$(addprefix check-slvt-,$(CHECKS_LEVELS)): check-slvt-%:
	@test -n "$(SLVT_INPUT_$*)" || { echo "slvt: FAIL no DEF of $* in $(call checks_level_dir,$*)"; exit 1; }
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_slvt.py $(SLVT_INPUT_$*) --level $* --limit $(SLVT_LIMIT)

# Three SLVT cells of ten fail, once the fill, decap and tap cells that
# would dilute them are left out.
check-slvt-selftest:
	@for design in $(CHECKS_ROOT)/tests/cases/slvt_over.def $(CHECKS_ROOT)/tests/cases/slvt_over.v ; do \
	  result=$$($(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_slvt.py $$design --level slvt_over --limit $(SLVT_LIMIT)) ; \
	  status=$$? ; \
	  echo "$$result" ; \
	  if [ $$status -eq 0 ] || ! echo "$$result" | grep -q 'FAIL slvt_over: SLVT 30.00 %' ; then \
	    echo "slvt: $$design did not fail on its share" ; exit 1 ; \
	  fi ; \
	done
	@echo "slvt: both bad inputs failed as they should"

# ----------------------------------------------------------------------------
# Static drop split
# ----------------------------------------------------------------------------
# signoff: the voltages of the full sign-off run; place: the flow's own
# estimate after placement, at the slow corner.
IR_SOURCE ?= signoff

.PHONY: check-ir-split check-ir-split-selftest
check-ir-split:
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_ir_split.py --source $(IR_SOURCE) \
	  --build $(CHECKS_ROOT)/build --revision $(CHECKS_REV)

# One case has the bank's VDD over its share and, with the top, over the
# sum; the other lacks the replication's VSS file.
check-ir-split-selftest:
	@for case in over:'cre_bank VDD: 1.729 % over 1.5 %' missing:'cre_replication VSS: missing' ; do \
	  name=$${case%%:*} ; \
	  finding=$${case#*:} ; \
	  result=$$($(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_ir_split.py --source signoff \
	    --build $(CHECKS_ROOT)/tests/cases/ir_split_$$name) ; \
	  status=$$? ; \
	  echo "$$result" | grep -v ' pass$$' ; \
	  if [ $$status -eq 0 ] || ! echo "$$result" | grep -qF "$$finding" ; then \
	    echo "ir_split: case $$name did not fail with '$$finding'" ; exit 1 ; \
	  fi ; \
	done
	@echo "ir_split: both bad inputs failed as they should"

# ----------------------------------------------------------------------------
# Outline fit of both revisions
# ----------------------------------------------------------------------------
# Both revisions' synthesized netlists in the frozen base floorplan, by the
# measure that sized the outlines: cells and macros over the core, plus the
# taps' share. The final drop must stay within its utilization limit.
FIT_PARTITIONS   := cre_bank cre_replication
FIT_LIMIT_cre_bank        := 63
FIT_LIMIT_cre_replication := 57
FIT_TAP_SHARE    := 0.00432
FIT_LEFS          = $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeram_256x64.lef $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef
fit_netlist       = $(CHECKS_ROOT)/build/synth/$(1)/$(2)/netlist.v

.PHONY: check-outline-fit $(addprefix check-outline-fit-,$(FIT_PARTITIONS)) check-outline-fit-selftest
check-outline-fit:
	@status=0 ; \
	for level in $(FIT_PARTITIONS) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-outline-fit-$$level || status=1 ; \
	done ; \
	exit $$status

$(addprefix check-outline-fit-,$(FIT_PARTITIONS)): check-outline-fit-%:
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_outline_fit.py --level $* \
	  --floorplan $(call checks_level_dir,$*)/placed.def \
	  --netlist base $(call fit_netlist,$*,base) --netlist final $(call fit_netlist,$*,final) \
	  --lef $(FIT_LEFS) --tap-share $(FIT_TAP_SHARE) --limit final $(FIT_LIMIT_$*)

# 14 um2 of cells in a core of 20 um2 must fail at 63%.
check-outline-fit-selftest:
	@result=$$($(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_outline_fit.py --level outline_over \
	  --floorplan $(CHECKS_ROOT)/tests/cases/outline_over.def --netlist final $(CHECKS_ROOT)/tests/cases/outline_over.v \
	  --lef $(CHECKS_ROOT)/tests/cases/outline_over.lef --tap-share 0 --limit final 63) ; \
	status=$$? ; \
	echo "$$result" ; \
	if [ $$status -eq 0 ] || ! echo "$$result" | grep -q 'utilization 70.00 % FAIL over 63.0 %' ; then \
	  echo "outline: the bad input did not fail" ; exit 1 ; \
	fi
	@echo "outline: the bad input failed as it should"
