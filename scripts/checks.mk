# ============================================================================
# checks.mk : own checks and their open items
# ============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_OUT      ?= $(CHECKS_ROOT)/build/checks
CHECKS_REV      ?= $(or $(REV),base)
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

.PHONY: checks-selftest
checks-selftest: check-scan-selftest check-slvt-selftest check-ir-split-selftest check-outline-fit-selftest \
  check-same-floorplan-selftest check-pending-selftest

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
FIT_SYNTH        ?= $(CHECKS_ROOT)/build/synth
fit_netlist       = $(FIT_SYNTH)/$(1)/$(2)/netlist.v
fit_run           = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_outline_fit.py --level $(1) \
  --floorplan $(call checks_level_dir,$(1))/placed.def \
  --netlist base $(call fit_netlist,$(1),base) --netlist final $(call fit_netlist,$(1),final) \
  --lef $(FIT_LEFS) --tap-share $(FIT_TAP_SHARE) --limit final $(FIT_LIMIT_$(1))

.PHONY: check-outline-fit $(addprefix check-outline-fit-,$(FIT_PARTITIONS)) check-outline-fit-selftest
check-outline-fit:
	@status=0 ; \
	for level in $(FIT_PARTITIONS) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-outline-fit-$$level || status=1 ; \
	done ; \
	exit $$status

$(addprefix check-outline-fit-,$(FIT_PARTITIONS)): check-outline-fit-%:
	@$(call fit_run,$*)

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

# The final drop may add at most 4 points to a bank and 6 to the
# replication (Miltenberg-CRE specification, section 9).
FIT_STEP_LIMIT_cre_bank        := 4
FIT_STEP_LIMIT_cre_replication := 6

.PHONY: check-outline-step
check-outline-step:
	@status=0 ; \
	for level in $(FIT_PARTITIONS) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-outline-step-$$level || status=1 ; \
	done ; \
	exit $$status

.PHONY: $(addprefix check-outline-step-,$(FIT_PARTITIONS))
$(addprefix check-outline-step-,$(FIT_PARTITIONS)): check-outline-step-%:
	@result=$$($(call fit_run,$*)) ; \
	echo "$$result" | grep -v ' step ' ; \
	step=$$(echo "$$result" | sed -n 's/^outline: $* step \([-+][0-9.]*\) points$$/\1/p') ; \
	if [ -z "$$step" ] ; then echo "outline: FAIL $*: no step between the revisions" ; exit 1 ; fi ; \
	if awk -v step=$$step -v limit=$(FIT_STEP_LIMIT_$*) 'BEGIN { exit !(step <= limit) }' ; then \
	  echo "outline: $* step $$step points pass at most $(FIT_STEP_LIMIT_$*)" ; \
	else \
	  echo "outline: $* step $$step points FAIL over $(FIT_STEP_LIMIT_$*)" ; exit 1 ; \
	fi

# ----------------------------------------------------------------------------
# Own checks against the open items
# ----------------------------------------------------------------------------
# Every own check is run, and each that fails must have a row under its key
# in signoff/pending. A row whose check passes fails the run, so that rows
# leave the list with their miss. A check counts as a miss only when its log
# shows its own failing verdict. A check that cannot run fails whatever the
# list says.
PENDING_FILE   ?= $(CHECKS_ROOT)/signoff/pending
PENDING_OUT    ?= $(CHECKS_OUT)/pending
PENDING_KEYS   := scan_shift slvt_share ir_split outline_fit final_step flat_timing \
  reset_runs final_onebank final_classes same_floorplan
PENDING_CHECKS ?= $(PENDING_KEYS)

# Flat timing reads the finished layouts (routed) or the sign-off runs (final)
CHECKS_FLAT_DATA ?= routed
checks_flat_target = $(if $(filter final,$(1)),flat-timing,flat-timing-$(1))

pending_target_scan_shift        := check-scan
pending_target_slvt_share        := check-slvt
pending_target_ir_split          := check-ir-split
pending_target_outline_fit       := check-outline-fit
pending_target_final_step        := check-outline-step
pending_target_flat_timing       := check-flat-timing
pending_target_reset_runs        := xcheck-rtl xcheck-gates xcheck-random
pending_target_final_onebank     := check-bench-final-onebank
pending_target_final_classes     := check-bench-final-final
pending_target_same_floorplan    := check-same-floorplan

pending_fail_scan_shift        := ^scan_shift: (FAIL|cre_[a-z_]+ SCAN FAIL)
pending_miss_scan_shift        := ^scan_shift: cre_[a-z_]+ SCAN FAIL$$
pending_fail_slvt_share        := ^slvt: FAIL
pending_miss_slvt_share        := ^slvt: FAIL [a-z_]+: SLVT [0-9.]+ %
pending_fail_ir_split          := ^ir_split:   [a-z]
pending_miss_ir_split          := ^ir_split:   .*: [0-9.]+ % over [0-9.]+ %$$
pending_fail_outline_fit       := ^outline: .*FAIL
pending_miss_outline_fit       := ^outline: [a-z_]+ [a-z]+: .* utilization [0-9.]+ % FAIL over
pending_fail_final_step        := ^outline: .*FAIL
pending_miss_final_step        := ^outline: [a-z_]+ step [-+][0-9.]+ points FAIL over
pending_fail_flat_timing       := ^flat_timing: .*FAIL|^flat-timing.*: failed
pending_miss_flat_timing       := ^flat_timing: [a-z]+ [a-z]+: setup .* FAIL$$
pending_fail_reset_runs        := XCHECK FAIL|no verdict|^xcheck
pending_miss_reset_runs        := ^[a-z0-9-]+ +[a-z_]+ +XCHECK FAIL \(exit [0-9]+\)$$
pending_fail_final_onebank     := ^bench: final drop onebank
pending_miss_final_onebank     := ^bench: final drop onebank BENCH FAIL$$
pending_fail_final_classes     := ^bench: final drop final
pending_miss_final_classes     := ^bench: final drop final BENCH FAIL$$
pending_fail_same_floorplan    := ^frozen: .*FAIL
pending_miss_same_floorplan    := ^frozen: cre_[a-z_]+ [0-9]+ macros, .*: FAIL [0-9]+ differences?$$

# Flat timing ends without an error at negative slack, so its summaries are
# read here. Summaries of an earlier session are removed first.
.PHONY: check-flat-timing
check-flat-timing:
	@test -n "$(FLAT_DIR)" || { echo "flat_timing: FAIL no flat timing targets (run from the Makefile)" ; exit 1 ; }
	@rm -f $(FLAT_DIR)/$(CHECKS_FLAT_DATA)/*.summary
	@$(MAKE) --no-print-directory -C $(CHECKS_ROOT) -f Makefile $(call checks_flat_target,$(CHECKS_FLAT_DATA)) ; \
	status=$$? ; \
	for mode in $(FLAT_MODES) ; do \
	  for corner in $(FLAT_CORNERS) ; do \
	    summary=$(FLAT_DIR)/$(CHECKS_FLAT_DATA)/$${mode}_$$corner.summary ; \
	    setup=$$(awk '$$1 == "setup_wns_ps" { print $$2 }' $$summary 2>/dev/null) ; \
	    hold=$$(awk '$$1 == "hold_wns_ps" { print $$2 }' $$summary 2>/dev/null) ; \
	    if [ -z "$$setup" ] || [ -z "$$hold" ] ; then \
	      echo "flat_timing: FAIL no figures in $$summary" ; status=1 ; continue ; \
	    fi ; \
	    if awk -v setup=$$setup -v hold=$$hold 'BEGIN { exit !(setup >= 0 && hold >= 0) }' ; then verdict=pass ; \
	    else verdict=FAIL ; status=1 ; fi ; \
	    echo "flat_timing: $$mode $$corner: setup WNS $$setup ps, hold WNS $$hold ps $$verdict" ; \
	  done ; \
	done ; \
	exit $$status

# The simulator's error lines follow the bench's verdict, so the verdict
# and figures are read from the run's log.
.PHONY: check-bench-final-onebank check-bench-final-final
check-bench-final-onebank check-bench-final-final: check-bench-final-%:
	@$(MAKE) --no-print-directory -C $(CHECKS_ROOT) -f Makefile bench-final-one RUN=$* ; \
	status=$$? ; \
	log=$(SIM_DIR)/8-final/$*.log ; \
	grep -h '^FIGURE' $$log 2>/dev/null ; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | tail -n 1) ; \
	echo "bench: final drop $* $${verdict:-no verdict}" ; \
	test $$status -eq 0

# Each check runs from the project's root with the whole Makefile, which
# holds the simulator and flat timing targets as well.
.PHONY: checks check-pending-run check-pending-judge $(addprefix pending-run-,$(PENDING_KEYS))
checks: check-pending-run
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pending-judge

check-pending-run:
	@mkdir -p $(PENDING_OUT)
	@for key in $(PENDING_CHECKS) ; do \
	  rm -f $(PENDING_OUT)/$$key.status ; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pending-run-$$key ; \
	done

$(addprefix pending-run-,$(PENDING_KEYS)): pending-run-%:
	@echo "pending: running $* ($(pending_target_$*))"
	@mkdir -p $(PENDING_OUT)
	@$(MAKE) --no-print-directory -C $(CHECKS_ROOT) -f Makefile $(pending_target_$*) > $(PENDING_OUT)/$*.log 2>&1 ; \
	status=$$? ; \
	failed=$$(grep -E '$(pending_fail_$*)' $(PENDING_OUT)/$*.log) ; \
	missed=$$(echo "$$failed" | grep -cE '$(pending_miss_$*)') ; \
	other=$$(echo "$$failed" | grep -vE '$(pending_miss_$*)' | grep -c .) ; \
	if [ $$status -eq 0 ] && [ $$missed -eq 0 ] ; then result=pass ; \
	elif [ $$status -ne 0 ] && [ $$missed -gt 0 ] && [ $$other -eq 0 ] ; then result=miss ; \
	else result=error ; fi ; \
	echo $$result > $(PENDING_OUT)/$*.status

check-pending-judge:
	@test -r $(PENDING_FILE) || { echo "pending: FAIL cannot read $(PENDING_FILE)" ; exit 1 ; }
	@failures=0 ; listed=0 ; \
	for key in $(PENDING_CHECKS) ; do \
	  result=$$(cat $(PENDING_OUT)/$$key.status 2>/dev/null || echo "not run") ; \
	  row=$$(grep -E "^$$key[[:space:]]" $(PENDING_FILE) | head -1) ; \
	  rows=$$(grep -cE "^$$key([[:space:]]|$$)" $(PENDING_FILE)) ; \
	  case "$$result" in \
	    pass) \
	      if [ $$rows -eq 0 ] ; then verdict="pass" ; \
	      else verdict="FAIL stale row, the check passes" ; fi ;; \
	    miss) \
	      if [ $$rows -eq 1 ] && [ -n "$$(echo "$$row" | awk '{ $$1 = "" ; print }' | tr -d ' ')" ] ; then \
	        verdict="miss, listed" ; listed=$$((listed + 1)) ; \
	      elif [ $$rows -gt 1 ] ; then verdict="FAIL $$rows rows" ; \
	      elif [ $$rows -eq 1 ] ; then verdict="FAIL row without a reason" ; \
	      else verdict="FAIL miss NOT LISTED" ; fi ;; \
	    *) verdict="FAIL check could not run ($$result)" ;; \
	  esac ; \
	  printf 'pending: %-18s %s\n' $$key "$$verdict" ; \
	  if [ -n "$$row" ] ; then echo "pending:   $$row" ; fi ; \
	  case "$$verdict" in \
	    FAIL*) failures=$$((failures + 1)) ; \
	      if [ -r $(PENDING_OUT)/$$key.log ] ; then tail -n 6 $(PENDING_OUT)/$$key.log | sed 's/^/pending:   | /' ; fi ;; \
	  esac ; \
	done ; \
	for key in $$(grep -vE '^[[:space:]]*(#|$$)' $(PENDING_FILE) | awk '$$1 !~ /:/ { print $$1 }') ; do \
	  case " $(PENDING_KEYS) " in \
	    *" $$key "*) ;; \
	    *) printf 'pending: %-18s FAIL row names no own check\n' $$key ; failures=$$((failures + 1)) ;; \
	  esac ; \
	done ; \
	echo "pending: $(words $(PENDING_CHECKS)) own checks, $$listed misses listed, $$failures failures against $(PENDING_FILE)" ; \
	if [ $$failures -gt 0 ] ; then echo "pending: FAIL" ; exit 1 ; fi ; \
	echo "pending: pass"

# The final drop's step misses in the replication and the SLVT share passes,
# so a list without the step's row and a list with an SLVT row must both
# fail, and so must the step's row when the netlists are missing. The list
# itself must pass.
PENDING_SELFTEST := $(CHECKS_SELFTEST)/pending

.PHONY: check-pending-selftest
check-pending-selftest:
	@rm -rf $(PENDING_SELFTEST)
	@mkdir -p $(PENDING_SELFTEST)/missing
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pending-run \
	  PENDING_CHECKS="final_step slvt_share" PENDING_OUT=$(PENDING_SELFTEST)/run
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pending-run \
	  PENDING_CHECKS=final_step PENDING_OUT=$(PENDING_SELFTEST)/missing FIT_SYNTH=$(PENDING_SELFTEST)/missing
	@grep -Ev '^final_step[[:space:]]' $(PENDING_FILE) > $(PENDING_SELFTEST)/without_step ; test $$? -le 1
	@{ cat $(PENDING_FILE) ; printf '%-20s %s\n' slvt_share "a row for a check that passes" ; } > $(PENDING_SELFTEST)/with_slvt
	@run() { \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pending-judge \
	    PENDING_CHECKS="$$(basename -s .status $(PENDING_SELFTEST)/$$1/*.status | tr '\n' ' ')" \
	    PENDING_OUT=$(PENDING_SELFTEST)/$$1 PENDING_FILE=$$2 > $(PENDING_SELFTEST)/$$3.log 2>&1 ; \
	} ; \
	if ! run run $(PENDING_FILE) listed ; then \
	  cat $(PENDING_SELFTEST)/listed.log ; echo "pending: the list itself failed" ; exit 1 ; \
	fi ; \
	grep '^pending: ' $(PENDING_SELFTEST)/listed.log | tail -n 1 ; \
	for case in \
	  "without_step|run|$(PENDING_SELFTEST)/without_step|final_step +FAIL miss NOT LISTED" \
	  "with_slvt|run|$(PENDING_SELFTEST)/with_slvt|slvt_share +FAIL stale row" \
	  "missing|missing|$(PENDING_FILE)|final_step +FAIL check could not run" ; do \
	  name=$${case%%|*} ; rest=$${case#*|} ; \
	  out=$${rest%%|*} ; rest=$${rest#*|} ; \
	  list=$${rest%%|*} ; finding=$${rest#*|} ; \
	  if run $$out $$list $$name ; then \
	    cat $(PENDING_SELFTEST)/$$name.log ; echo "pending: case $$name passed" ; exit 1 ; \
	  fi ; \
	  grep -E "^pending: $$finding" $(PENDING_SELFTEST)/$$name.log || \
	    { cat $(PENDING_SELFTEST)/$$name.log ; echo "pending: case $$name failed, but not with '$$finding'" ; exit 1 ; } ; \
	done
	@echo "pending: the three bad lists failed as they should"
